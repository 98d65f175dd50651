# PORT NET NAMES
# The ECO's scan port buffers move an output port onto the buffer's new net,
# and the net left behind keeps the port's name. write_verilog then writes
# that net as the port bit itself, which joins the buffer's input to its
# output (FP14: a loop through eco_port_scan_out_4 and two drivers on
# scan_out[4] in the final netlist). Each net that carries a port's name but
# not that port is renamed. Nothing is placed or routed here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco.odb 5_route.sdc

set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net [$block findNet $port]
    if {$net eq "NULL" || $net eq [$bterm getNet]} {
        continue
    }
    set name port_net_[string map {[ _ ] {}} $port]
    if {[$block findNet $name] ne "NULL" || ![$net rename $name]} {
        utl::error FLW 958 "Net $port could not be renamed $name"
    }
    utl::info FLW 959 "Net $port, off its port, renamed $name"
    incr renamed
}
utl::info FLW 960 "Nets renamed: $renamed"

orfs_write_db $::env(RESULTS_DIR)/5_6_port_nets.odb
