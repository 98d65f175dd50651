# FENCE RELEASE
# The legalizer packs a group's cells against the edges of its region and
# leaves the middle empty: with the fence in place, legalization moved cells by
# 26 um on average and up to 1,183 um, and lengthened the wires by 45%. Global
# placement has already put each unit inside its fence, so the regions are
# removed here and legalization keeps those places (2.7 um on average, +4%).
set block [ord::get_db_block]
foreach group [$block getGroups] {
    set name [$group getName]
    set members [llength [$group getInsts]]
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
    utl::info FLW 905 "Fence $name released before legalization, $members cells"
}

# MIRRORING
# optimize_mirroring in this OpenROAD breaks ties in an order that follows
# memory addresses, so the same database mirrored one cell more or less in a
# checkout at another path (29,977 against 29,978 after placement repair, and
# the same after the tree). The stage's own call is made a no-op, and the
# project's scripts do not call it, so that the layout follows from the commit.
proc ::optimize_mirroring {args} {
    utl::info FLW 954 "Mirroring optimization left out"
}
