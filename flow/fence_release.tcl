# FENCE RELEASE
# The legalizer packs a group's cells against the edges of its region and
# leaves the middle empty: with the fence in place, legalization moved cells by
# 26 um on average and up to 1,183 um, and lengthened the wires by 45%. Global
# placement has already put the update file inside its fence, so the region is
# removed here and legalization keeps those places (2.7 um on average, +4%).
set block [ord::get_db_block]
set group [$block findGroup update_file]
if {$group ne "NULL"} {
    set members [llength [$group getInsts]]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy [$block findRegion update_file]
    utl::info FLW 905 "Fence update_file released before legalization, $members cells"
}
