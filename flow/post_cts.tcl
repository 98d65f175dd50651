# CONSTRAINTS AFTER THE TREE
# Port delays now count from the mean arrival at the registers, so the SDC is
# read again with the tree in place before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
