# FLOW CONSTRAINTS
# The functional constraints with scan_en left free, so that the paths into the
# scan inputs are timed at the core period and get hold repair as well.
set ::env(SCAN_EN_FREE) 1
source $::env(DESIGN_FLOW_DIR)/enza_vox.sdc

# scan_en is a constant in every sign-off mode and is free here only for the
# shift paths, so its own fanout is not timed.
set_false_path -from [get_ports scan_en]
