G1 and G2: global routing
=========================

G1 and G2 route C4 globally with Metal2 to Metal5 at a layer adjustment of
0.3 (``fastroute.tcl``). G1 ran the stock stage, with repair on global-route
parasitics. G2 runs it without that repair.

Congestion
----------

Pin access took 231 s and global routing 42 s. The router needed four extra
iterations and ended with no overflow:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 4/30
   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          543806        214690           39.48%             0 /  0 /  0
   Metal3          636583        267082           41.96%             0 /  0 /  0
   Metal4          545228         86229           15.82%             0 /  0 /  0
   Metal5          656662         63805            9.72%             0 /  0 /  0
   Total          2382279        631806           26.52%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6066165 um

Metal2 and Metal3 carry most of the demand, and Metal4 and Metal5 are lightly
used, so the layer settings were left as they are. No blockage over the pair
channels was needed.

Repair on global-route parasitics (G1)
--------------------------------------

``repair_design`` took 289 s and buffered 135 nets. Setup then read 1.1 ns
worse than after the tree, on the same lane paths:

.. code-block:: text

   [INFO RSZ-0094] Found 281 endpoints with setup violations.
       0* |  0 |   0 |   0 | 0 |  0 | +0.0% | -1.288 | -274.5 | -134.4 | 281 | gen_lane\[0\].u_lane/l1_ray\[51\]$_DFF_PN0_/D
     376* |  0 | 133 | 104 | 0 | 95 | +0.1% | -0.847 | -266.2 |  -92.4 | 281 | gen_lane\[1\].u_lane/l1_ray\[82\]$_DFF_PN0_/D

After 376 passes and 104 new buffers the repair still stood at -0.85 ns, and
it was stopping on the lane paths where the chains of P9 and C3 had grown.
The run was stopped there. The stock repair at this stage also goes through
``repair_timing_helper``, which holds sizing to one footprint.

G2 sets ``SKIP_INCREMENTAL_REPAIR = 1``. Setup is read again on the extracted
database after detailed routing, where the global-route estimate is known to
be pessimistic, and the lane paths go back to the RTL.

``repair_design`` also warned about 28 nets (``RSZ-0104``), each of them
``gen_bank[*].u_bank/read_data[25]`` to ``[31]``. Those SRAM output bits are
not read by the bank.

G2 without the repair
---------------------

G2 routed as G1 did (no overflow, 6,066,165 um) and then ran the stage's
antenna repair, which closed 245 violations in six rounds with 223 jumpers
and 247 diodes:

.. code-block:: text

   [INFO GRT-0012] Found 245 antenna violations.
   [INFO GRT-0302] Inserted 152 jumpers for 135 nets.
   [INFO GRT-0015] Inserted 205 diodes.
   ...
   [INFO GRT-0012] Found 0 antenna violations.

Timing on global-route parasitics (``make grt-report``):

.. code-block:: text

   start unit                   end unit                     endpoints  worst ns   total ns
   u_det_intake                 gen_lane[0].u_lane                  34    -1.193     -21.36
   gen_bank[5].u_bank           gen_bank[5].u_bank                  44    -1.146     -29.08
   gen_bank[2].u_bank           gen_bank[2].u_bank                  17    -0.983      -6.06
   u_det_intake                 gen_lane[1].u_lane                  37    -0.895     -21.14
   gen_bank[0].u_bank           u_sweep                             74    -0.665     -25.22
   u_drain_router               u_update_file                       15    -0.660      -4.59

   -1.146  gen_bank[5].u_bank/b2_forward[2]$_DFF_PN0_/Q -> gen_bank[5].u_bank/b0_word[6]$_DFF_PN0_/D

Besides the lane paths, the banks' probe re-entry from B2 into B0 now fails,
which the tree stage had passed. Those paths run along the pair channels under
the macros' pins, where only Metal5 crosses the macros.

========================================== ========== ==========
item                                       C4 (tree)  G2
========================================== ========== ==========
overflow                                   n/a        0
worst setup slack (ns)                     -0.19      -1.19
total negative slack (ns)                  -0.80      -121.9
worst hold slack (ns), both corners        +0.01      -0.24
placed cell area (um2)                     1,224,664  1,226,008
stage time                                 3 min 57   7 min 37
========================================== ========== ==========

The global-route stage took 7 min 37 on eight threads, most of it pin access
(179 s) and the antenna rounds.
