# SRAM READ CAPTURE
# The read data leaves about 0.7 ns for wire after the macro's clock-to-output,
# so each flop that takes an A_DOUT bit is set just outside the halo, facing
# its pin. Legalization then moves it by a row or two at most.
source $::env(OBJECTS_DIR)/floorplan_plan.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo [expr {round($plan(halo) * $micron)}]
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || [$flop findITerm SCD] eq "NULL"} {
                continue
            }
            set master [$flop getMaster]
            set x [expr {$pin_x - [$master getWidth] / 2}]
            if {[$macro getOrient] eq "MX"} {
                set y [expr {[$box yMax] + $halo}]
            } else {
                set y [expr {[$box yMin] - $halo - [$master getHeight]}]
            }
            $flop setLocation $x $y
            incr moved
        }
    }
}
utl::info FLW 915 "SRAM read capture flops set at their A_DOUT pins: $moved"
