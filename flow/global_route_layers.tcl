# LAYER ADJUSTMENTS
# Detailed routing of R1 ended its first pass with 39,562 violations, 25,600
# of them shorts and spacing on Metal2, where global routing at a flat 0.3 had
# put 39% of the layer's tracks to use while Metal4 and Metal5 carried 16% and
# 10%. Metal2 and Metal3 are held back more here to move the long nets up.
# The placer keeps the flat setting from fastroute.tcl, since it reads these
# figures as well.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
