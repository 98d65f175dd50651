# UPDATE FILE FENCE
# The update file's cells are held in one region beside the lanes during global
# placement, and other cells are kept out of it.
source $::env(OBJECTS_DIR)/floorplan_plan.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
lassign [lmap value $plan(fence) {expr {round($value * $micron)}}] x0 y0 x1 y1

set region [odb::dbRegion_create $block update_file]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region update_file]

foreach inst [$block getInsts] {
    if {[string match u_update_file/* [$inst getName]]} {
        $group addInst $inst
    }
}
if {[llength [$group getInsts]] == 0} {
    utl::error FLW 902 "No instance under u_update_file for the fence"
}
utl::info FLW 903 "Fence update_file: [llength [$group getInsts]] cells in [expr {($x1 - $x0) / $micron}] x [expr {($y1 - $y0) / $micron}] um"
