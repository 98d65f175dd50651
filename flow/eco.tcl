source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# EXTRACTED TIMING
# Port delays count from the tree's mean arrival, as after the clock tree.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# SNAPSHOT
# Every cell's master and place, so that the nets of resized, moved and new
# cells can be found after legalization.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# REPAIR ON EXTRACTED PARASITICS
# Long nets read up to 1.8 times the capacitance here that global routing
# estimated (run E1), so slew, load and setup are repaired again before hold.
# Buffer removal, pin swaps and cloning would rewire nets whose wires stay in
# place, so they are left out, and so is mirroring, which would move every
# flipped cell's nets.
repair_design -verbose
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffer_removal -skip_pin_swap \
    -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal -skip_pin_swap \
    -skip_gate_cloning -verbose

detailed_placement
utl::info FLW 941 "Placement violations after the ECO: [check_placement -verbose]"

# NETS TO ROUTE AGAIN
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 942 "Nets routed again after the ECO: [dict size $touched]"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
global_connect

# DETAILED ROUTING
# As the route stage does it, with antenna repair after the first pass.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 943 "Unrouted nets after the ECO"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
