set views $::env(VIEWS_DIR)
set corners $::env(VIEWS_CORNERS)

# VIEW FILES
# Each view not empty, and with a line that belongs to this block
set expected {
    enza_vox.gds       {}
    enza_vox.lef       {MACRO enza_vox}
    enza_vox.v         {module enza_vox}
    enza_vox.spef      {*D_NET}
    enza_vox_slow.spef {*D_NET}
    enza_vox_fast.spef {*D_NET}
    enza_vox_func.sdc  {create_clock -name clk -period 8.5100}
    enza_vox_shift.sdc {create_clock -name clk -period 40.0000}
}
foreach corner $corners {
    dict set expected enza_vox_$corner.lib {cell ("enza_vox")}
}
dict for {name text} $expected {
    set path $views/$name
    if {![file exists $path] || [file size $path] == 0} {
        error "$name is missing or empty"
    }
    if {$text ne ""} {
        set channel [open $path]
        set found [string first $text [read $channel]]
        close $channel
        if {$found < 0} {
            error "$name has no '$text'"
        }
    }
}

# CLOCK PINS
set channel [open $views/enza_vox.lef]
set lef [read $channel]
close $channel
foreach port {clk cfg_clk} {
    if {![regexp "PIN $port\n\\s*DIRECTION INPUT ;\n\\s*USE CLOCK ;" $lef]} {
        error "enza_vox.lef does not mark $port as a clock"
    }
}

# TIMING MODELS
# The largest first entry of the tables of one timing type, over the pins that
# match and are timed against clk. A delay table starts at its lightest load.
proc largest {path pattern type tables} {
    set channel [open $path]
    set pin ""
    set related ""
    set current ""
    set table ""
    set worst ""
    foreach line [split [read $channel] \n] {
        if {[regexp {pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
            set current ""
        }
        regexp {related_pin : "([^"]+)"} $line -> related
        regexp {timing_type : (\w+)} $line -> current
        regexp {^\s*(\w+)\(\w+\) \{} $line -> table
        if {[regexp {values\("([^"]+)"\)} $line -> numbers]
            && [string match $pattern $pin] && $related eq "clk"
            && $current eq $type && $table in $tables} {
            set value [lindex [split $numbers ,] 0]
            if {$worst eq "" || $value > $worst} {
                set worst $value
            }
        }
    }
    close $channel
    if {$worst eq ""} {
        error "[file tail $path] has no $type arc from clk to $pattern"
    }
    return $worst
}

foreach corner $corners {
    set path $views/enza_vox_$corner.lib
    read_liberty $path
    set cell [get_lib_cells -quiet enza_vox_$corner/enza_vox]
    if {$cell eq ""} {
        error "enza_vox_$corner.lib has no cell enza_vox"
    }
    if {[get_lib_pins -quiet enza_vox_$corner/enza_vox/clk] eq ""} {
        error "enza_vox_$corner.lib has no pin clk"
    }
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        if {$from ne "NULL" && [$from name] eq "clk"} {
            dict lappend arcs [$arc_set role] [[$arc_set to] name]
        }
    }
    foreach role {setup hold {Reg Clk to Q}} {
        if {![dict exists $arcs $role]} {
            error "enza_vox_$corner.lib has no $role arc on clk"
        }
    }
    # vox_valid and vox_data[63:0]
    set voxel_arcs [llength [lsearch -all [dict get $arcs {Reg Clk to Q}] vox_*]]
    if {$voxel_arcs != 65} {
        error "enza_vox_$corner.lib has $voxel_arcs clock-to-output arcs on vox_*, not 65"
    }
    dict set figures $corner [list \
        [largest $path vox_* rising_edge {cell_rise cell_fall}] \
        [largest $path * setup_rising {rise_constraint fall_constraint}] \
        [largest $path * hold_rising {rise_constraint fall_constraint}] \
        [llength [dict get $arcs setup]]]
}

# Corners in one session give the faster models the slow clock-to-output.
set order [lmap corner {slow typ fast} {
    if {$corner ni $corners} continue
    set corner
}]
foreach slower [lrange $order 0 end-1] faster [lrange $order 1 end] {
    set slower_output [lindex [dict get $figures $slower] 0]
    set faster_output [lindex [dict get $figures $faster] 0]
    if {$slower_output <= $faster_output} {
        error "$slower clock-to-output on vox_* $slower_output ns is not above $faster $faster_output ns"
    }
}
if {[llength $order] != [llength $corners]} {
    error "corners '$corners' are not all of slow, typ and fast"
}

# SUMMARY
dict for {name text} $expected {
    puts [format "%-20s %12d bytes" $name [file size $views/$name]]
}
puts [format "%-6s %20s %12s %12s %16s" corner "vox_* clk-to-out ns" "setup ns" "hold ns" "setup arcs on clk"]
dict for {corner values} $figures {
    puts [format "%-6s %20.3f %12.3f %12.3f %16d" $corner {*}$values]
}
