# PINS
# Sites come from floorplan.py: det_* west, vox_* east, register port, geometry
# and resets south, clk in the middle of the south edge, scan north.
source $::env(OBJECTS_DIR)/floorplan_plan.tcl

foreach pin $plan(pins) {
    lassign $pin name layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}
