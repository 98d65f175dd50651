Runs
====

Every run goes through the flow in ``flow/`` with ``make`` at the top level
(``synth``, ``floorplan``, ``place``, ``cts``, ``grt``, ``route``, ``final``,
the reports ``place-report``, ``cts-report`` and ``route-report``, and
``ci-flow``), on eight threads. Timing is the slow corner (1.08 V, 125 C) in
mode func, with 5% derate, 0.25 ns setup and 0.05 ns hold uncertainty, as
``flow/timing_by_unit.tcl`` reads it: ideal clocks and placement parasitics
at placement, propagated clocks after the tree, global-route parasitics at
global routing and extracted ones after detailed routing. Hold is the worst of
both corners, read with both loaded in one session. From the clock tree on,
that reads the detection inputs up to 0.08 ns worse than a session for each
corner does (see C1). Area is the placed standard-cell area, and the eight
SRAMs add 1,205,201 um2.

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
P7    P6 with setup repair after placement         placement  -0.02     -0.03      -0.34    not run    n/a   1,093,568    p7_placement_repair.rst
P8    P7 on the reworked update file               placement  +0.01     0          -0.35    not run    n/a   1,109,477    p8_c1_clock_tree.rst
C1    clock tree on P8, setup and hold repair      clock tree +0.01     0          +0.03    not run    n/a   1,222,548    p8_c1_clock_tree.rst
P9    P8 on the next RTL                           placement  -0.45     -0.59      -0.39    not run    n/a   1,106,797    p9_p10_rebuffer_chains.rst
P10   P9 with rebuffer chains removed              placement  -0.00     -0.00      -0.39    not run    n/a   1,106,693    p9_p10_rebuffer_chains.rst
C2    clock tree on P9, stopped during repair      clock tree -0.25     n/a        n/a      not run    n/a   not read     c2_c4_clock_tree_repair.rst
C3    clock tree on P10                            clock tree -0.80     -1.64      +0.01    not run    n/a   1,225,638    c2_c4_clock_tree_repair.rst
C4    C3 with rebuffer chains removed              clock tree -0.19     -0.80      +0.01    not run    n/a   1,224,664    c2_c4_clock_tree_repair.rst
G1    global route of C4, stopped during repair    global rt. -0.85     -92.4      n/a      0          n/a   not read     g1_g2_global_route.rst
G2    G1 without repair at global routing          global rt. -1.19     -121.9     -0.24    0          n/a   1,226,008    g1_g2_global_route.rst
P11   P10 on the RTL with the shortened paths      placement  -0.28     -0.93      -0.40    not run    n/a   1,107,969    p11_committed_rtl.rst
C5    clock tree on P11                            clock tree -0.61     -4.87      +0.02    not run    n/a   1,227,509    c5_clock_tree.rst
G3    C5 with Metal2 and Metal3 held back          global rt. -2.40     -197.4     -0.35    0          n/a   1,228,837    g3_layer_adjustment.rst
R1    detailed route of G2, stopped after pass 1   det. route n/a       n/a        n/a      0          21488 not read     r1_detailed_route.rst
R2    detailed route of G3                         det. route n/a       n/a        n/a      0          0     not read     r2_detailed_route.rst
G4    C5 with sizing on global-route parasitics    global rt. -1.39     -31.4      +0.02    0          n/a   1,239,556    g4_sizing_repair.rst
E1    ECO trial on R2                              ECO        -3.36     -795       +0.05    0          0     not read     e1_eco_trial.rst
FP1   full pass from a clean clone, RTL af38dc9    sign-off   -2.37     -106.5     met      0          0     1,261,500    fp1_fp2_full_pass.rst
FP2   FP1 with the revised ECO                     sign-off   -2.30     -99.0      met      0          open  1,261,892    fp1_fp2_full_pass.rst
P12   fitted wire model, margins, banks turned     placement  -0.54     -3.85      n/a      not run    n/a   1,160,953    w1_wire_model.rst
C6    clock tree on P12                            clock tree -1.11     -17.5      +0.04    not run    n/a   1,279,836    w1_wire_model.rst
G6    global route of C6                           global rt. -1.22     -34.6      +0.03    0          n/a   1,288,373    w1_wire_model.rst
P13   P12 with the front-end region                placement  -0.36     -2.24      n/a      not run    n/a   1,155,455    w1_wire_model.rst
C7    clock tree on P13                            clock tree -0.82     -9.76      +0.04    not run    n/a   1,270,320    w1_wire_model.rst
G7    global route of C7, stopped                  global rt. n/a       n/a        n/a      1,883      n/a   not read     w1_wire_model.rst
P14   P12 with the ray-word copy region            placement  +0.22     0          n/a      not run    n/a   1,139,782    w1_wire_model.rst
C8    clock tree on P14                            clock tree -0.03     -0.03      +0.04    not run    n/a   1,261,971    w1_wire_model.rst
G8    global route of C8                           global rt. -1.47     -14.05     +0.01    0          n/a   1,274,329    w1_wire_model.rst
G9    G8 with buffering in the setup repair        global rt. -1.04     -69.62     +0.01    0          n/a   1,277,648    w1_wire_model.rst
R6    route of G6 with the two-step ECO            sign-off   -1.40     -47.1      +0.02    0          n/a   1,292,300    r6_r7_route.rst
R7    route of G8, before its ECO                  det. route -1.81     -31.5      +0.01    0          0     not read     r6_r7_route.rst
R7    R7 with its ECO, finished                    sign-off   -1.34     -121       +0.02    0          n/a   1,278,123    r6_r7_route.rst
G10   C8 with more tracks in the fence             global rt. +0.09     0          +0.05    0          n/a   1,271,423    g10_fence_routing.rst
R8    route of G10, stopped in antenna repair      det. route n/a       n/a        n/a      0          n/a   not read     fp3_closing_run.rst
FP3   make signoff, clean clone, release bars      sign-off   -0.338    -1.46      +0.040   0          0     1,276,594    fp3_closing_run.rst
R9    second ECO round on FP3, stopped             ECO        -0.283    -0.84      n/a      n/a        n/a   not read     fp3_closing_run.rst
R10   weak-driver ECO step on FP3, not read        ECO        +0.018    0          n/a      n/a        n/a   not read     fp3_closing_run.rst
FP4   FP3's clone at d0f99ff, ECO again, lost      ECO        +0.003    0          n/a      n/a        n/a   not read     fp3_closing_run.rst
FP5   make signoff at afb708f, release bars        sign-off   -0.318    -0.52      +0.007   0          0     1,277,189    fp5_fp6_release_run.rst
FP6   second ECO round on FP5, release bars        sign-off   +0.097    0          +0.046   0          0     1,277,893    fp5_fp6_release_run.rst
D1    FP5's flow at another path, stage by stage   det. route n/a       n/a        n/a      0          n/a   not read     d1_g11_g12_rebuild.rst
Y1    synthesis with each ABC script, no wires     synthesis  n/a       n/a        n/a      not run    n/a   not read     d1_g11_g12_rebuild.rst
G11   buffers beside drivers, reset tree           global rt. -0.153    n/a        +0.05    0          n/a   not read     d1_g11_g12_rebuild.rst
G12   G11 with setup repaired after hold           global rt. +0.23     0          +0.05    0          n/a   not read     d1_g11_g12_rebuild.rst
V1    models re-timed with derates, typical added  views      n/a       n/a        n/a      n/a        n/a   n/a          v1_v2_liberty_models.rst
V2    V1 with the pin drive taken off the arcs     views      n/a       n/a        n/a      n/a        n/a   n/a          v1_v2_liberty_models.rst
FP7   make signoff at e1c4af8, release bars        sign-off   +0.134    0          +0.050   0          1     1,278,738    fp7_fp8_rebuild.rst
FP8   FP7 in a second clone on seven cores         sign-off   n/a       n/a        n/a      0          n/a   not read     fp7_fp8_rebuild.rst
FP9   make signoff at 7bfc436, release bars         sign-off   +0.134    0          +0.050   0          0     1,278,738    fp9_fp10_release_run.rst
FP10  FP9 in a second clone on seven cores         sign-off   +0.134    0          +0.050   0          n/a   1,278,738    fp9_fp10_release_run.rst
FP11  release 1.1: make signoff at 0fd5348         sign-off   +0.134    0          +0.050   0          0     1,278,738    fp11_fp12_release_run.rst
FP12  FP11 in a second clone on seven cores        sign-off   +0.134    0          +0.050   0          0     1,278,738    fp11_fp12_release_run.rst
FP13  FP11 again on a third machine, full deck     sign-off   +0.134    0          +0.050   0          0     1,278,738    fp13_release_drc.rst
FP14  release 1.2: DR-22, make signoff, 12 threads sign-off   +0.376    0          +0.030   0          0     1,282,146    fp14_release_run.rst
FP15  release 1.3: DR-23, make signoff, 12 threads sign-off   +0.264    0          +0.050   0          0     1,276,516    fp15_release_run.rst
===== ============================================ ========== ========= ========== ======== ========== ===== ============ ========================

The RTL changed between runs, as its units were completed, so each run's
figures belong to the netlist it synthesized. Up to the clock tree the
overflow column is empty, and placement reports a weighted routing congestion
instead, in each record. At global routing WNS and TNS are read on
global-route parasitics.

Runs up to G2 and R1 are in the variant ``base``. P11, C5, G3 and R2 are in
``r2``, started from synthesis because the last RTL change arrived with file
dates older than the netlist in ``base``. G4 is a copy of ``r2`` up to the
tree, and E1 ran in ``r2`` after R2. FP1 and FP2 are ``make signoff`` in clean
clones, so their figures are sign-off's own: extracted parasitics, the slow
corner at 1.12 times the extracted capacitance, and hold over slow, typical
and fast in both modes. For FP1 and FP2 the DRC column is the kit's deck as
``signoff`` runs it (FP2's had not finished when the table was written), and the area column is the placed standard-cell area
without fill.

From P12 on, timing before routing is read with the fitted wire model
(``flow/wire_rc.tcl``), and on routed databases with the extraction at
sign-off's factors (1.12 at slow). P13, C7, G7, P14, C8 and G8 ran on seven
threads in their own variants beside P12's branch. R6's figures are
sign-off's own, from the checks listed in its record; its DRC column is
empty because the deck was not run. G7's overflow is that of a short global
route with five congestion iterations, after the full one was stopped.
ECO and IR findings on FP2's data are in ``e2_eco_buffering.rst`` and
``i1_ir_drop.rst``.

The picture of the latest placement is ``placement.png`` (macros, and the
density of the cells from blue to red), written by ``make place-report``
with ``flow/layout_image.tcl``. ``routed.png`` is drawn from FP15's final
database by the same script with the routing layers. ``fp11_views_figures.txt``,
``fp14_views_figures.txt`` and ``fp15_views_figures.txt`` are the reports of
``make views-figures`` (``flow/views_figures.py``) on FP11's, FP14's and
FP15's views.

``signoff.csv`` holds the main figures that sign-off's record check
compares against. It is written by ``signoff run signoff/enza_vox.toml --only
bench,size,placement,routing,power,ir,slack,constrained,exceptions --record``
on FP15's database and is not edited by hand.
