# SCAN FLOPS
# Every flop becomes its scan equivalent here, before the power grid is built
# (scan_replace fails once it exists), so that placement and its timing see the
# scan mux. The chains are stitched after global placement.
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        $enable connect $scan_enable
        incr swapped
    }
}
utl::info FLW 904 "Scan flops: $swapped, enables on scan_en"

# CONSTRAINTS AGAIN
# scan_replace makes new instances, and exceptions that named pins of the old
# ones are left with an empty -from or -to, which widens them to the whole
# clock. The timer's constraints are cleared and the SDC read again.
sta::clear_sta
read_sdc $::env(DESIGN_SDC)
