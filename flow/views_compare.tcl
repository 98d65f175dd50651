set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set project [file dirname [file dirname [file normalize [info script]]]]
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)

set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C 1.12}
    typ  {sg13g2_stdcell_typ_1p20V_25C _typ_1p20V_25C 1.0}
    fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C 0.88}
}
lassign [dict get $corners $corner] cell_view sram_view factor
set model $views/enza_vox_$corner.lib
set model_figures $views/compare_${corner}_model.txt

# A model slack may exceed the flat one by 20 ps at most. That covers the
# model's load-table interpolation and rounding, which are a few ps, and stays
# well inside the 50 ps hold uncertainty that the chip's analysis adds. A
# model more than 0.1 ns worse than the block would cost the chip margin it
# does not need, and points at an arc that is wrong the other way.
set tolerance 0.020
set pessimism 0.100

# PORT FIGURES
# Both sides read flow/enza_vox.sdc without ::clock_tree_built, so every port
# delay counts from the clock edge at the clock pin, and propagate the clocks
# afterwards. The wrapper has no register for the mean arrival to refer to,
# and the pin is where the model's arcs start. set_driving_cell stays on both
# sides, as in sign-off. In the wrapper the driver sees the model pin's
# lumped capacitance and no RC, as a chip's analysis does.
proc read_constraints {sdc} {
    unset -nocomplain ::clock_tree_built
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# Ports that carry a port delay of each kind, as the timer holds them
proc port_delays {path} {
    write_sdc -no_timestamp $path
    set channel [open $path]
    set delays {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_(input|output)_delay .* -(max|min) .*get_ports \{([^\}]+)\}} $line -> kind bound ports]} {
            foreach port $ports {
                dict set delays $port $bound 1
            }
        }
    }
    close $channel
    file delete $path
    return $delays
}

# Worst slack of the paths that start (inputs) or end (outputs) at a port,
# or - when there is none
proc worst_slack {port direction delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst -
    foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "-" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# One row a port bit: name, direction, setup slack, hold slack, port delays
proc port_figures {views} {
    set delays [port_delays $views/compare_[pid].sdc]
    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks {*}[get_full_name [get_property $clock sources]]
    }
    set rows {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clocks} {
            continue
        }
        set direction [get_property $port direction]
        set bounds [expr {[dict exists $delays $name] ? [dict keys [dict get $delays $name]] : {}}]
        lappend rows [list $name $direction [worst_slack $port $direction max] \
            [worst_slack $port $direction min] [lsort $bounds]]
    }
    return $rows
}

# MODEL SIDE
# The Liberty cell once in a wrapper with the block's own port names, so that
# the constraints apply unchanged. Pin exceptions inside the block match
# nothing here and are dropped with a warning. The model was written with
# them in force.
if {$side eq "model"} {
    file delete $model_figures
    if {![file exists $model] || [file size $model] == 0} {
        error "no model $model"
    }
    read_liberty $platform/lib/$cell_view.lib
    read_liberty $model
    set cell [get_lib_cells -quiet enza_vox_$corner/enza_vox]
    if {$cell eq ""} {
        error "enza_vox_$corner.lib has no cell enza_vox in library enza_vox_$corner"
    }

    set names {}
    set declarations {}
    set connections {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        set name [get_name $port]
        set range ""
        regexp {\[.*\]} [$port bus_name] range
        lappend names $name
        lappend declarations "    [get_property $port direction] $range $name;"
        lappend connections "        .$name\($name\)"
    }
    $iterator finish

    set wrapper $views/compare_${corner}_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module enza_vox_wrapper ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "    enza_vox u_block ("
    puts $channel [join $connections ",\n"]
    puts $channel "    );"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design enza_vox_wrapper
    file delete $wrapper

    read_constraints $project/flow/enza_vox.sdc
    set channel [open $model_figures w]
    foreach row [port_figures $views] {
        puts $channel $row
    }
    close $channel
    exit
}

# FLAT SIDE
# One corner loaded, as in sign-off
read_liberty $platform/lib/$cell_view.lib
read_liberty $sram_dir/lib/${sram}$sram_view.lib
read_db $::env(VIEWS_ODB)

# The flow's extraction at sign-off's capacitance factor for the corner,
# through a SPEF, as in the route stage of the timing report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -cc_factor $factor -gndc_factor $factor
set spef $views/compare_${corner}_[pid].spef
write_spef $spef
read_spef $spef
file delete $spef
report_parasitic_annotation

read_constraints $project/flow/enza_vox.sdc
set flat [port_figures $views]

# COMPARISON
if {![file exists $model_figures]} {
    error "no model figures in $model_figures"
}
set channel [open $model_figures]
set model {}
foreach row [split [string trim [read $channel]] \n] {
    dict set model [lindex $row 0] $row
}
close $channel

set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict unset model [$bterm getName]
    }
}

set failures {}
set optimistic {}
set pessimistic {}
set unpathed {}
set groups {}
set worst {setup {-1e9 -} hold {-1e9 -}}
set least {setup {1e9 -} hold {1e9 -}}
foreach flat_row $flat {
    lassign $flat_row name direction flat_setup flat_hold flat_bounds
    if {![dict exists $model $name]} {
        lappend failures "$name: no pin in the model"
        continue
    }
    lassign [dict get $model $name] - model_direction model_setup model_hold model_bounds
    dict unset model $name
    if {$model_direction ne $direction} {
        lappend failures "$name: $model_direction in the model, $direction in the block"
        continue
    }
    if {$flat_bounds ne {max min} || $model_bounds ne {max min}} {
        lappend failures "$name: port delays '$flat_bounds' flat and '$model_bounds' in the wrapper, not max and min"
        continue
    }

    set group [regsub {\[\d+\]$} $name {}]
    foreach check {setup hold} model_slack [list $model_setup $model_hold] \
        flat_slack [list $flat_setup $flat_hold] {
        if {$model_slack eq "-" && $flat_slack eq "-"} {
            dict incr unpathed "$group $check"
            continue
        }
        if {$model_slack eq "-" || $flat_slack eq "-"} {
            lappend failures "$name: $check slack flat '$flat_slack', model '$model_slack'"
            continue
        }
        set difference [expr {$model_slack - $flat_slack}]
        if {$difference > $tolerance} {
            dict incr optimistic "$group $check"
        }
        if {$difference < -$pessimism} {
            dict incr pessimistic "$group $check"
        }
        if {$difference > [lindex [dict get $worst $check] 0]} {
            dict set worst $check [list $difference $name]
        }
        if {$difference < [lindex [dict get $least $check] 0]} {
            dict set least $check [list $difference $name]
        }

        # Per group and check: bits, worst model and flat slack, and the
        # largest and smallest difference
        set key [list $group $check]
        if {![dict exists $groups $key]} {
            dict set groups $key [list {} $model_slack $flat_slack $difference $difference]
        }
        lassign [dict get $groups $key] bits worst_model worst_flat largest smallest
        dict set groups $key [list [concat $bits $name] [expr {min($worst_model, $model_slack)}] \
            [expr {min($worst_flat, $flat_slack)}] [expr {max($largest, $difference)}] \
            [expr {min($smallest, $difference)}]]
    }
}
foreach name [dict keys $model] {
    lappend failures "$name: in the model, not a port of the block"
}
foreach key [lsort [dict keys $optimistic]] {
    lassign $key group check
    set total [llength [lindex [dict get $groups $key] 0]]
    lappend failures [format "%s %s: optimistic by more than %.3f ns on %d of %d bits" \
        $group $check $tolerance [dict get $optimistic $key] $total]
}
foreach key [lsort [dict keys $pessimistic]] {
    lassign $key group check
    set total [llength [lindex [dict get $groups $key] 0]]
    lappend failures [format "%s %s: pessimistic by more than %.3f ns on %d of %d bits" \
        $group $check $pessimism [dict get $pessimistic $key] $total]
}
if {[llength $flat] == 0} {
    lappend failures "no port of the block was compared"
}

# REPORT
proc columns {groups group check} {
    if {![dict exists $groups [list $group $check]]} {
        return [format "%8s %8s %8s %8s" - - - -]
    }
    lassign [dict get $groups [list $group $check]] bits model flat largest smallest
    return [format "%8.3f %8.3f %8.3f %8.3f" $model $flat $largest $smallest]
}

set lines {}
lappend lines "enza_vox_$corner.lib against the flat block at $corner, extraction x $factor, slack in ns"
lappend lines "most: largest model - flat over the bits, positive where the model is optimistic"
lappend lines "least: smallest model - flat over the bits, negative where the model is pessimistic"
lappend lines [format "%-10s %4s   %-35s   %-35s" "" "" "setup" "hold"]
lappend lines [format "%-10s %4s   %8s %8s %8s %8s   %8s %8s %8s %8s" \
    group bits model flat most least model flat most least]
foreach group [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] {
    set bits {}
    foreach check {setup hold} {
        if {[dict exists $groups [list $group $check]]} {
            lappend bits {*}[lindex [dict get $groups [list $group $check]] 0]
        }
    }
    lappend lines [format "%-10s %4d   %s   %s" $group [llength [lsort -unique $bits]] \
        [columns $groups $group setup] [columns $groups $group hold]]
}
lappend lines [format "worst optimism: setup %.3f ns (%s), hold %.3f ns (%s), tolerance %.3f ns" \
    {*}[dict get $worst setup] {*}[dict get $worst hold] $tolerance]
lappend lines [format "worst pessimism: setup %.3f ns (%s), hold %.3f ns (%s), tolerance %.3f ns" \
    {*}[dict get $least setup] {*}[dict get $least hold] $pessimism]
if {[dict size $unpathed] > 0} {
    set counts [lmap {key count} $unpathed {concat $key $count}]
    lappend lines "no path on either side, in bits: [join $counts {, }]"
}
foreach failure $failures {
    lappend lines "FAIL $failure"
}
if {[llength $failures] == 0} {
    lappend lines "views-compare $corner: PASS"
} else {
    lappend lines "views-compare $corner: FAIL, [llength $failures] items"
}

set channel [open $views/compare_$corner.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
