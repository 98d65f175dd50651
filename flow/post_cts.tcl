# CONSTRAINTS AFTER THE TREE
# Port delays now count from the mean arrival at the registers, so the SDC is
# read again with the tree in place before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
estimate_parasitics -placement

# SETUP REPAIR
# The flags are given in full because the platform holds sizing to one
# footprint. Rebuffer chains are taken out as after placement. On the lanes'
# first stage the repair gained nothing over 1,500 iterations (C6), so it is
# held to 600 here and the rest is left to global routing.
source $::env(DESIGN_FLOW_DIR)/rebuffer_chains.tcl
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns 100 -max_iterations 600 -verbose
if {[remove_rebuffer_chains]} {
    repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns 100 -skip_buffering -verbose
}

# HOLD REPAIR
# Both corners are loaded, so hold is repaired at slow and fast alike. The SRAM
# inputs driven straight from bank flops need the most, about 1 ns at slow.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
utl::info FLW 911 "Placement violations after clock tree repair: [check_placement -verbose]"
estimate_parasitics -placement
global_connect
