# REBUFFER CHAINS
# Repair can string single-load rebuffer cells one after another on a path
# that it cannot close, and legalization then spreads them out (17 in series
# cost 1.7 ns on a lane path). Every rebuffer cell that drives or is driven by
# another one is removed. The caller repairs again without buffering.
proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set chained {}
    foreach inst [$block getInsts] {
        if {![string match *rebuffer* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst && [string match *rebuffer* [[$other getInst] getName]]} {
                    lappend chained [$inst getName]
                }
            }
        }
    }
    set chained [lsort -unique $chained]
    utl::info FLW 912 "Rebuffer cells in chains: [llength $chained]"
    if {![llength $chained]} {
        return 0
    }

    # remove_buffers strips every buffer in the design, clock tree too, when
    # its list is empty or names nothing, so the list is checked first. The
    # timer spells the names without the database's escapes.
    set timer_cells [dict create]
    foreach cell [get_cells -hierarchical *rebuffer*] {
        dict set timer_cells [get_full_name $cell] $cell
    }
    set cells {}
    foreach name $chained {
        set name [string map {\\ ""} $name]
        if {[dict exists $timer_cells $name]} {
            lappend cells [dict get $timer_cells $name]
        }
    }
    if {[llength $cells] != [llength $chained]} {
        utl::error FLW 913 "Found [llength $cells] of [llength $chained] rebuffer cells by name"
    }
    remove_buffers {*}$cells
    estimate_parasitics -placement
    return [llength $cells]
}
