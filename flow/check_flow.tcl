set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# DESIGN
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CONSTRAINTS
# Every warning while the SDC is read is a name or option that matched nothing.
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set sdc_log [sta::redirect_string_end]
foreach line [split $sdc_log "\n"] {
    if {[string match {*WARNING*} $line] || [string match {*Warning*} $line]} {
        fail "$::env(CHECK_SDC): $line"
    }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
foreach line [split $setup_log "\n"] {
    if {[string match {Warning*} $line]} {
        fail "check_setup: $line"
    }
}
puts $setup_log

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name at ([$box xMin], [$box yMin]) is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] name ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [lindex $macros $j] other bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            fail "macros $name and $other overlap"
        }
    }
}
if {[llength $macros] != 8} {
    fail "[llength $macros] SRAMs placed, eight expected"
}

# SUPPLY PINS
# Every supply pin is on its net, and every macro pin reaches the grid.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getSigType] ne $kind} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -floorplanning]} {
        fail "$net grid is not in one piece with every macro pin"
    }
}

if {$failures} {
    puts "check_flow: $failures failures on $::env(CHECK_ODB) with $::env(CHECK_SDC)"
    exit 1
}
puts "check_flow: clean, [llength $macros] macros, $::env(CHECK_SDC)"
