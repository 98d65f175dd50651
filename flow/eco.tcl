# One ECO round on a routed and filled database: ECO_INPUT is the database it
# starts from and ECO_STEM the name of what it writes (the Makefile's eco).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

# Cells and nets that a round adds are named after it, so that a second
# round does not meet the first one's names.
set prefix [dict get {5_4_eco eco 5_5_eco eco2} $::env(ECO_STEM)]

# EXTRACTED TIMING
# Port delays count from the tree's mean arrival, as after the clock tree.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_STEM)_$corner.spef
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

# SCAN PORT BUFFERS
# Scan stitching joined some scan ports straight to flops, after the flow had
# buffered the ports. insert_buffer stops on this hierarchical database, so each
# such port gets its buffer through the database, placed at the port and
# legalized with the rest.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match scan_in* $port] && ![string match scan_out* $port]} {
        continue
    }
    set net [$bterm getNet]
    set cells {}
    foreach iterm [$net getITerms] {
        lappend cells [[[$iterm getInst] getMaster] getName]
    }
    if {[llength $cells] == 1 && [string match sg13g2_buf_* [lindex $cells 0]]} {
        continue
    }
    set name ${prefix}_port_[string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 5000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 5000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 944 "Buffer on port $port"
}
global_connect

# CLOCK PIN BUFFERS
# The tree builder hangs a few registers on upper-level nets of the tree, and
# where such a net's route goes round an SRAM, the register's clock edge
# arrives slow (R7: 308 ps at the typical corner on bank 6's clear_word[8],
# 350 um and a macro away from its driver, against sign-off's 150 ps). Each
# register clock pin over 150 ps here, at the slow corner, gets a buffer of
# its own beside it, ahead of setup and hold repair. The SRAMs' clock pins
# are left alone, since a later SRAM clock costs its read path.
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set clock_fixes 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set slew [get_property $pin slew_max]
    if {$slew <= 0.150 || [[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set tree_net [$iterm getNet]
    set name ${prefix}_clock_[incr clock_fixes]
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    set leaf_net [odb::dbNet_create $block ${name}_net]
    $leaf_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $leaf_net
    [$buffer findITerm A] connect $tree_net
    [$buffer findITerm X] connect $leaf_net
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 947 "Clock buffer $name on [get_full_name $pin], [format %.3f $slew] ns at the slow corner"
}
global_connect

# SETUP BY SIZING
# Without a parasitics source the resizer keeps the extracted values of every
# net it resizes, but it cannot model a new wire, so buffering fails here with
# RSZ-0075 and is left to the next step.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -verbose

# WEAK DRIVERS
# Gates with no larger size in the library (nand3_1, xnor2_1, nor2_2) drive
# long nets in the update file's fence, at up to 1.19 ns a stage in FP3, and
# neither sizing nor the resizer's buffering takes them (R9). Each such
# driver on a path within the ECO's setup margin, with over 0.4 ns in its
# stage, gets a buf_8 that takes over its net. A driver with larger sizes is
# swapped for the largest within four times its own.
set families [dict create]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [$master getName] -> family size]} {
            dict lappend families $family $size
        }
    }
}
set weak_drivers [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 5 -slack_max $::env(ECO_SETUP_MARGIN)] {
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output" && $arrival - $previous > 0.4} {
            dict set weak_drivers [get_full_name $pin] $pin
        }
        set previous $arrival
    }
}
set weak_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set weak_fixes 0
dict for {name pin} $weak_drivers {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [$iterm getInst]
    set cell [[$driver getMaster] getName]
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $cell -> family size]} {
        continue
    }
    set larger {}
    foreach option [dict get $families $family] {
        if {$option > $size && $option <= 4 * $size} {
            lappend larger $option
        }
    }
    set larger [lsort -integer $larger]
    if {[llength $larger]} {
        set master [[ord::get_db] findMaster ${family}_[lindex $larger end]]
        $driver swapMaster $master
        utl::info FLW 948 "Driver $name swapped from $cell to [$master getName]"
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set long_net [$iterm getNet]
    set buffer_name ${prefix}_drive_[incr weak_fixes]
    set buffer [odb::dbInst_create $block $weak_buffer $buffer_name]
    set stub [odb::dbNet_create $block ${buffer_name}_net]
    $iterm disconnect
    $iterm connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $long_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 949 "Buffer $buffer_name after $name ($cell)"
}
global_connect

# REPAIR BY BUFFERING
# With placement as the source, the resizer estimates nets from their Steiner
# trees and the layer RC, and the sizing above is therefore done first, on
# extracted values. The estimate reads the drain-select loop optimistic: on
# FP5's first-round database, extraction read -0.318 ns and the same
# database estimated from placement -0.087 ns, and the first round's session
# read -0.023 ns where routing gave -0.318 ns. The setup repair in this step
# therefore keeps ECO_ESTIMATE_MARGIN in hand. On a block that still reads as
# fully routed, repair_timing would take the router's guides instead, which
# this session does not have (RSZ-0074).
if {[design_is_routed]} {
    utl::warn FLW 945 "No net changed before repair, so slew, load and setup are not buffered"
} else {
    est::set_parasitics_src placement

    # SLEW AND LOAD
    # Long nets read up to 1.8 times the capacitance here that global routing
    # estimated (run E1), so slew and load are repaired again on extracted
    # values. Without a parasitics source the new nets of this repair had no
    # wire at all, and R7's ECO drove a net across the banks (1,152 um of
    # half perimeter, 409 fF routed) from a buf_1.
    # The SRAM's input pins allow 0.476 ns at the typical corner, which this
    # session does not load, so repair keeps a margin of a fifth.
    repair_design -slew_margin 20 -cap_margin 20 -verbose

    repair_timing -setup -setup_margin $::env(ECO_ESTIMATE_MARGIN) -repair_tns 100 -skip_buffer_removal -skip_pin_swap \
        -skip_gate_cloning -verbose
}
report_worst_slack -max -digits 3
report_tns -digits 3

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

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(ECO_STEM).rpt
global_connect

# DETAILED ROUTING
# As the route stage does it, with antenna repair after the first pass.
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_STEM)_antennas.log
if {![design_is_routed]} {
    utl::error FLW 943 "Unrouted nets after the ECO"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_STEM).odb
