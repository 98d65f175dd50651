# AFTER GLOBAL PLACEMENT
foreach net $::held_nets {
    $net setDoNotTouch 0
}

# The read capture flops move first, so that the chains are stitched through
# them where they will stay.
source $::env(DESIGN_FLOW_DIR)/capture_flops.tcl
source $::env(DESIGN_FLOW_DIR)/fence_buffers.tcl
source $::env(DESIGN_FLOW_DIR)/scan_stitch.tcl
source $::env(DESIGN_FLOW_DIR)/reset_tree.tcl

# Port buffers, the placer's own buffers and the reset tree came in after the
# grid was built.
global_connect
