# CORE RESET TREE
# repair_design buffered the core reset for slew and fanout only, as a chain of
# nine buffers, eight of them buf_1, with slews up to 0.99 ns at slow (FP6).
# The reset is built here instead as a tree of eight-way clusters, each buffer
# at the middle of its loads, sized by level, with a root buffer beside the
# synchronizer's output mux, which is too weak to drive the die.
set block [ord::get_db_block]
set net [$block findNet core_rst_n]
if {$net eq "NULL"} {
    utl::error FLW 950 "No net core_rst_n for the reset tree"
}

set driver NULL
set nodes {}
foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
    } else {
        lassign [[$iterm getInst] getLocation] x y
        lappend nodes [list $x $y $iterm]
    }
}
if {$driver eq "NULL" || [$net getBTermCount] > 0} {
    utl::error FLW 951 "core_rst_n has no cell driver, or reaches a port"
}

# Groups of at most eight, by halving along the wider spread
proc reset_groups {nodes} {
    if {[llength $nodes] <= 8} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 0}]
    set ys [lmap node $nodes {lindex $node 1}]
    set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$x_spread >= $y_spread ? 0 : 1}]
    set sorted [lsort -integer -index $axis [lsort -integer -index [expr {1 - $axis}] $nodes]]
    set clusters [expr {([llength $sorted] + 7) / 8}]
    set left [expr {8 * (($clusters + 1) / 2)}]
    return [concat [reset_groups [lrange $sorted 0 $left-1]] [reset_groups [lrange $sorted $left end]]]
}

proc reset_buffer {block master name x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $output
    return $inst
}

set db [ord::get_db]
set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set level 0
set buffers 0
while {[llength $nodes] > 8} {
    set master [$db findMaster [lindex $sizes [expr {min($level, 2)}]]]
    set next {}
    set index 0
    foreach group [reset_groups $nodes] {
        set x [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / double([llength $group]))}]
        set inst [reset_buffer $block $master reset_tree_${level}_$index $x $y]
        set output [[$inst findITerm X] getNet]
        foreach node $group {
            set iterm [lindex $node 2]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $output
        }
        lappend next [list $x $y [$inst findITerm A]]
        incr index
        incr buffers
    }
    utl::info FLW 952 "Reset tree level $level: [llength $next] [lindex $sizes [expr {min($level, 2)}]]"
    set nodes $next
    incr level
}

lassign [[$driver getInst] getLocation] x y
set root [reset_buffer $block [$db findMaster sg13g2_buf_16] reset_tree_root $x $y]
set output [[$root findITerm X] getNet]
foreach node $nodes {
    set iterm [lindex $node 2]
    $iterm disconnect
    $iterm connect $output
}
[$root findITerm A] connect $net
utl::info FLW 953 "Reset tree: [incr buffers] buffers, [expr {$level + 1}] levels, root beside [[$driver getInst] getName]"
