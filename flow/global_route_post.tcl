# SETUP AFTER HOLD
# Hold buffers and the legalization after them took G11's worst path from
# +0.059 to -0.153 ns (a bank's w_valid fanout) once setup repair had
# finished. Setup is repaired once more on the legalized and rerouted
# database. Buffering is allowed here, since sizing alone left a lane path's
# xnor2_1 on 48 fF at +0.14 ns (G12), and the few buffers it adds are legalized
# at once, so no rebuffer chain is taken out.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
