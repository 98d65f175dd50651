# UPDATE FILE BUFFERS
# Timing-driven global placement buffers the update file's nets. Those buffers
# join no group, so the fence held them outside it, up to several hundred um
# from the cells they serve. Each one joins the group and moves to the middle
# of the cells on its nets; legalization then finds it a site nearby.
set block [ord::get_db_block]
set group [$block findGroup update_file]
set moved 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match u_update_file/* [$inst getName]]} {
        continue
    }
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lassign [[$other getInst] getLocation] x y
                incr x_sum $x
                incr y_sum $y
                incr count
            }
        }
    }
    if {$count} {
        $inst setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
    }
    $group addInst $inst
    incr moved
}
utl::info FLW 906 "Update file buffers moved into the fence: $moved"
