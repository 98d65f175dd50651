Runs
====

Every run goes through the flow in ``flow/`` with ``make`` at the top level
(``synth``, ``floorplan``, ``place``, ``place-report``, ``ci-flow``), on eight
threads. Timing is the slow corner (1.08 V, 125 C) in mode func, with ideal
clocks, 5% derate, 0.25 ns setup and 0.05 ns hold uncertainty and placement
parasitics, as ``flow/timing_by_unit.tcl`` reads it. Hold is the worst of
both corners. Area is the placed standard-cell area; the eight SRAMs add
1,205,201 um2.

===== ============================================ ========== ========= ========== ======== ========== ===== ============ ========================
run   change                                       stage      WNS (ns)  TNS (ns)   hold     overflow   DRC   area (um2)   record
===== ============================================ ========== ========= ========== ======== ========== ===== ============ ========================
F1-F6 flow bring-up on a development netlist       placement  n/a       n/a        n/a      not run    n/a   n/a          flow_bringup.rst
P1    first RTL, fence through legalization        placement  -8.42     -8,029     -0.45    not run    n/a   1,168,900    p1_first_placement.rst
P2    larger fence, capture flops at the SRAMs     placement  -14.47    -9,565     -0.46    not run    n/a   not read     p2_fence_legalization.rst
P3    fence released, placement not timing-driven  placement  -10.74    -11,700    -0.46    not run    n/a   1,147,586    p2_fence_legalization.rst
P4    timing-driven, buffers moved into the fence  placement  -4.56     -2,427     -0.46    not run    n/a   1,182,096    p4_placement.rst
P5    P4 on the next RTL                           placement  -1.49     -81        -0.50    not run    n/a   1,046,905    p4_placement.rst
P6    P5 on the next RTL, from a clean build       placement  -1.24     -31        -0.34    not run    n/a   1,092,136    p6_placement.rst
===== ============================================ ========== ========= ========== ======== ========== ===== ============ ========================

The RTL changed between runs, as its units were completed, so each run's
figures belong to the netlist it synthesized. No run has been routed: the
overflow and DRC columns wait for the route stage. Placement reports a
weighted routing congestion instead, in each record.

The picture of the latest placement is ``placement.png`` (macros, and the
density of the cells from blue to red), written by ``make place-report``
with ``flow/layout_image.tcl``.
