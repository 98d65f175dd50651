# SETUP REPAIR
# Placed timing is judged after repair, so setup is repaired here with ideal
# clocks and legalized again. Hold waits for the clock tree. The platform asks
# for sizing within one footprint, which leaves most of this kit's drive
# strengths out of reach, so the flags are given here in full.
# The detailed placement step sources the platform's wire model again after
# loading, so the project's model is restored before any estimate.
source $::env(LAYER_PARASITICS_FILE)
source $::env(DESIGN_FLOW_DIR)/rebuffer_chains.tcl
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns 100 -verbose
if {[remove_rebuffer_chains]} {
    repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns 100 -skip_buffering -verbose
}

detailed_placement
utl::info FLW 910 "Placement violations after setup repair: [check_placement -verbose]"
estimate_parasitics -placement

# SUPPLY PINS
# Buffers added by repair join the supply nets at once, not only at the end of the flow.
global_connect
