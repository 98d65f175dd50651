G4: sizing on global-route parasitics
=====================================

G3 read 2.4 ns worse on global-route parasitics than after the tree. Its
worst paths were not long in logic but slow in their drivers: a scan flop
output on 0.27 pF (1.40 ns), a ``buf_1`` on 0.17 pF (0.90 ns) and a
``nor2_2`` on 0.14 pF (0.73 ns), all inside or into the update file.

.. code-block:: text

     2    0.131    0.681    0.803    4.185 v u_update_file/entry_bank[33]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     8    0.169    0.873    0.904    5.089 v u_update_file/fanout35050/X (sg13g2_buf_1)
     ...
     6    0.268    1.691    1.403    4.650 ^ gen_lane[1].u_lane/out_key[7]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)

The stock repair at this stage sizes only within one footprint, which the
platform asks for, and otherwise buffers; in G1 it strung rebuffer chains on
the lane paths. G4 repairs on global-route parasitics with
``global_route_layers.tcl``: the stock ``repair_design``, then setup by
sizing, pin swaps and cloning without buffering or the footprint rule, then
hold. It starts from C5 (variant ``g4``, a copy of ``r2`` up to the tree) with
the layer settings of G3.

.. code-block:: text

   [INFO RSZ-0094] Found 346 endpoints with setup violations.
          0* |  0 |   0 | 0 | 0 |   0 | +0.0% | -2.272 | -513.1 | -249.9 | 346 | u_update_file/drain_valid\[1\]$_DFF_PN0_/D
       final | 10 | 522 | 0 | 0 | 246 | +0.1% | -1.239 | -331.2 |  -23.1 |  54 | gen_lane\[0\].u_lane/l1_ray\[54\]$_DFF_PN0_/D
   [INFO RSZ-0046] Found 388 endpoints with hold violations.
       final |  0 | 411 | 0 | +0.3% | 0.050 | 0.000 | u_regs/g_layer[25].entry[6]$_DFF_PN0_/SCD

``make grt-report FLOW_VARIANT=g4`` afterwards:

.. code-block:: text

   start unit                   end unit                     endpoints  worst ns   total ns
   u_update_file                u_update_file                        9    -1.389      -6.25
   u_det_intake                 gen_lane[0].u_lane                  26    -1.251     -14.29
   u_det_intake                 gen_lane[1].u_lane                  23    -0.655      -7.51
   u_drain_router               u_update_file                        9    -0.552      -2.49

================================ ============ ============
item                             G3           G4
================================ ============ ============
worst setup slack (ns)           -2.40        -1.39 (update file), -1.25 (lanes)
total negative slack (ns)        -197.4       -31.4
failing groups                   5            7, of 2 to 26 endpoints
worst hold slack (ns)            -0.35        +0.02
hold cells added at this stage   0            411
antenna diodes                   244          190
stage time                       15 min 27 s  43 min 10 s
================================ ============ ============

The repair resized 522 cells. What is left on the lanes is the set select
behind D0's set register, which sizing cannot shorten and which DR-20 takes
out of the path. The stage took 43 minutes, of which 14 were two global
routes after the repairs at the tight Metal2 setting and 7.5 were pin access
beside a detailed route on eight threads.
