# GROUP BUFFERS
# Timing-driven global placement buffers the nets of the update file and of the
# channel banks. Those buffers join no group, so the fences held them outside,
# up to several hundred um from the cells they serve. Each one joins its unit's
# group and moves beside the logic cell or flop that drives it, so that the
# buffer, not a weak gate, drives the long wire; legalization then finds it a
# site nearby. A buffer driven by another buffer is a branch of a fanout tree
# and moves to the middle of the cells on its nets. With every buffer at the
# middle of its nets (FP6), a nand3_1 drove 98 fF to its buffer 480 um away on
# the drain select's worst path.
set block [ord::get_db_block]
set prefixes [dict create update_file u_update_file/]
foreach group [$block getGroups] {
    if {[regexp {^bank_(\d+)$} [$group getName] -> bank]} {
        dict set prefixes [$group getName] [format {gen_bank\[%d\].u_bank/} $bank]
    }
}

set moved [dict create]
set beside_driver [dict create]
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
        continue
    }
    set group_name ""
    dict for {name prefix} $prefixes {
        if {[string first $prefix [$inst getName]] == 0} {
            set group_name $name
        }
    }
    if {$group_name eq "" || [[$inst getMaster] isBlock]} {
        continue
    }
    set driver NULL
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            foreach other [$net getITerms] {
                if {[$other getIoType] eq "OUTPUT"} {
                    set driver [$other getInst]
                }
            }
        }
    }
    if {$driver ne "NULL" && ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        $inst setLocation {*}[$driver getLocation]
        [$block findGroup $group_name] addInst $inst
        dict incr moved $group_name
        dict incr beside_driver $group_name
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
    [$block findGroup $group_name] addInst $inst
    dict incr moved $group_name
}
utl::info FLW 906 "Buffers moved into their unit's fence: $moved, beside their driver: $beside_driver"
