# SRAM SITES
# Each SRAM goes to the site that floorplan.py gave its bank. The bank index is
# read from the instance name, so the script follows the RTL's hierarchy.
source $::env(OBJECTS_DIR)/floorplan_plan.tcl

set sites {}
foreach site $plan(macros) {
    dict set sites [lindex $site 0] [lrange $site 1 3]
}

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {bank[^0-9]*([0-9]+)} $name -> bank] || ![dict exists $sites $bank]} {
        utl::error FLW 900 "No bank index in macro instance $name"
    }
    lassign [dict get $sites $bank] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    incr placed
}

if {$placed != [llength $plan(macros)]} {
    utl::error FLW 901 "Placed $placed SRAMs, the plan has [llength $plan(macros)]"
}
