# SCAN CHAINS
# Eight chains are stitched by location once the cells have global positions:
# seven over the clk flops and one over the cfg_clk flops, on scan_in[k] and
# scan_out[k] (chain 7 is the cfg_clk chain). Each chain stays in one clock
# domain, so no lockup latch is needed. A synchronizer's first stage is always
# followed by its own second stage, so that its output reaches no other flop and
# no chain ends on it.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set strip [expr {60 * $micron}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock port behind a pin, through clock gates, buffers and inverters, and
# whether it arrives inverted.
proc clock_root {iterm} {
    set inverted 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list "" 0]
        }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inverted]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list "" 0]
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_inv* $master]} {
            set inverted [expr {!$inverted}]
        }
        set iterm ""
        foreach name {CLK A} {
            set candidate [$cell findITerm $name]
            if {$candidate ne "NULL"} {
                set iterm $candidate
                break
            }
        }
        if {$iterm eq ""} {
            return [list "" 0]
        }
    }
}

# FLOPS BY DOMAIN
set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    lassign [clock_root [$inst findITerm CLK]] root inverted
    if {$root ni {clk cfg_clk} || $inverted} {
        utl::error FLW 910 "Scan flop [$inst getName] is clocked from '$root' (inverted $inverted)"
    }
    dict set domain $inst $root
    lappend flops $inst
}

# SYNCHRONIZER FIRST STAGES
# A first stage takes its D from a flop of the other domain (a data
# synchronizer), or from a tie cell while its reset comes from a port (a reset
# synchronizer), and drives only the D of its follower. Held data that other-
# domain flops load directly fans out further and is not a synchronizer.
set follower [dict create]
foreach inst $flops {
    set source [driver_of [[$inst findITerm D] getNet]]
    if {$source eq ""} {
        continue
    }
    set source_cell [$source getInst]
    set source_master [[$source_cell getMaster] getName]
    set crossing [expr {[dict exists $domain $source_cell] && [dict get $domain $source_cell] ne [dict get $domain $inst]}]
    set reset_stage [expr {[string match sg13g2_tie* $source_master] && [lindex [clock_root [$inst findITerm RESET_B]] 0] ne ""}]
    if {!$crossing && !$reset_stage} {
        continue
    }
    set loads [lsearch -all -inline -not [[[$inst findITerm Q] getNet] getITerms] [$inst findITerm Q]]
    if {[llength $loads] != 1} {
        continue
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $domain [$load getInst]]} {
        dict set follower $inst [$load getInst]
    }
}
set followers [dict values $follower]
utl::info FLW 914 "Synchronizer first stages kept ahead of their second stage: [dict size $follower]"

# ORDER BY LOCATION
# Vertical strips 60 um wide, walked up and down in turn, give an order in which
# neighbours in a chain are neighbours on the die.
proc serpentine {cells strip} {
    set keyed {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set column [expr {$x / $strip}]
        set rank [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $rank $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc with_followers {ordered follower followers} {
    set result {}
    foreach inst $ordered {
        if {$inst in $followers} {
            continue
        }
        lappend result $inst
        while {[dict exists $follower $inst]} {
            set inst [dict get $follower $inst]
            lappend result $inst
        }
    }
    return $result
}

set core_flops {}
set register_flops {}
foreach inst $flops {
    if {[dict get $domain $inst] eq "clk"} {
        lappend core_flops $inst
    } else {
        lappend register_flops $inst
    }
}
set core_order [with_followers [serpentine $core_flops $strip] $follower $followers]
set register_order [with_followers [serpentine $register_flops $strip] $follower $followers]

# CUT INTO CHAINS
# Seven near-equal parts; a cut never falls behind a first stage.
set chains {}
set count [llength $core_order]
set start 0
for {set chain 0} {$chain < 7} {incr chain} {
    set end [expr {($chain + 1) * $count / 7}]
    while {$end < $count && [dict exists $follower [lindex $core_order [expr {$end - 1}]]]} {
        incr end
    }
    lappend chains [lrange $core_order $start [expr {$end - 1}]]
    set start $end
}
lappend chains $register_order

# STITCH
# Port buffers inserted before global placement stay: a chain starts at the
# input buffer's output and ends at the output buffer's input.
proc chain_input {block name} {
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    return $net
}

set index 0
foreach chain $chains {
    set previous [chain_input $block "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # Until now the output was tied low, through its port buffer if it has one.
    set port [$block findBTerm "scan_out\[$index\]"]
    set driver [driver_of [$port getNet]]
    if {$driver ne "" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
        set tied [[$driver getInst] findITerm A]
        set tie_net [$tied getNet]
        $tied connect $previous
    } else {
        set tie_net [$port getNet]
        $port connect $previous
    }
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [lindex [$tie_net getITerms] 0]
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $tie_net
    }
    set last [lindex $chain end]
    utl::info FLW 913 "Scan chain $index: [llength $chain] flops on [dict get $domain $last]"
    incr index
}

