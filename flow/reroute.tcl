# NOTCH REPAIR
# KLayout's M2.b (Metal2 space or notch, 0.21 um) found one marker on FP7's
# final layout where the router's own check passed: a 5 nm jog between the
# via stack on a cell pin and the wire leaving it. The nets listed are routed
# again on the second ECO round's database. Release 1.1's build (0fd5348) ran
# this as its 5_6_reroute stage. The net belongs to that layout's netlist, so
# the flow of release 1.2 does not run it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco.odb 5_route.sdc

set block [ord::get_db_block]
set names {
    gen_bank\\[5\\].u_bank/_0825_
}

remove_fillers
global_route -start_incremental
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 956 "No net $name to route again"
    }
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
global_connect

set route_args [list -output_drc $::env(REPORTS_DIR)/5_6_reroute_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if {![design_is_routed]} {
    utl::error FLW 957 "Unrouted nets after routing the listed nets again"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_6_reroute_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_6_reroute.odb
