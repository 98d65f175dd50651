# LAYER ADJUSTMENTS
# Detailed routing of R1 ended its first pass with 39,562 violations, 25,600
# of them shorts and spacing on Metal2, where global routing at a flat 0.3 had
# put 39% of the layer's tracks to use while Metal4 and Metal5 carried 16% and
# 10%. Metal2 and Metal3 are held back more here to move the long nets up.
# The placer keeps the flat setting from fastroute.tcl, since it reads these
# figures as well.

# UPDATE FILE FENCE
# The figures above left the fence too few tracks. In G8's guides 282 of the
# update file's nets ran over 1.5 times their half perimeter plus 100 um, some
# 900 um out of their way, the drain select's among them (R7). The fence keeps
# 0.6 of Metal2 and 0.7 of Metal3. A region adjustment can only take capacity
# away, so the layers get the fence's figures and the rest of the die is cut
# back to 0.35 and 0.5 of them. The router rounds each gcell edge down to
# whole tracks, which leaves 7 of 17 Metal3 tracks outside the fence, one
# fewer than before.
set fence_metal2 0.40
set fence_metal3 0.30
set_global_routing_layer_adjustment Metal2 $fence_metal2
set_global_routing_layer_adjustment Metal3 $fence_metal3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

source $::env(OBJECTS_DIR)/floorplan_plan.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die_x1 [expr {double([[$block getDieArea] xMax]) / $micron}]
set die_y1 [expr {double([[$block getDieArea] yMax]) / $micron}]
lassign $plan(fence) fence_x0 fence_y0 fence_x1 fence_y1
foreach box [list \
        [list 0 0 $fence_x0 $die_y1] \
        [list $fence_x1 0 $die_x1 $die_y1] \
        [list $fence_x0 0 $fence_x1 $fence_y0] \
        [list $fence_x0 $fence_y1 $fence_x1 $die_y1]] {
    set_global_routing_region_adjustment $box -layer Metal2 \
        -adjustment [expr {1.0 - (1.0 - 0.65) / (1.0 - $fence_metal2)}]
    set_global_routing_region_adjustment $box -layer Metal3 \
        -adjustment [expr {1.0 - (1.0 - 0.5) / (1.0 - $fence_metal3)}]
}
utl::info FLW 946 "Fence routing capacity: Metal2 [expr {1.0 - $fence_metal2}], Metal3 [expr {1.0 - $fence_metal3}] of the tracks"

# REPAIR ON GLOBAL-ROUTE PARASITICS
# G3 read 2.4 ns worse here than after the tree, on weak drivers of long nets
# (a buf_1 on 0.17 pF, a flop output on 0.27 pF). The stock repair keeps to one
# footprint and buffers, which strung chains in G1, so this stage sizes only
# and then repairs hold. The procedure is the flow's own, redefined for this stage.
set ::env(MATCH_CELL_FOOTPRINT) 0
proc ::repair_timing_helper {args} {
    repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns 100 -skip_buffering -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
