source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

# PARASITICS FOR THE ECO
# Extraction drops the router's patches from the loaded database, so it runs
# in a session of its own and the ECO reads the SPEF.
# Sign-off reads the slow corner at 1.12 times the extracted capacitance and
# the fast corner at 0.88 times, so each corner gets its own SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_fast.spef
