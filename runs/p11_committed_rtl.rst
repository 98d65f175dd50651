P11: placement on the RTL with the shortened paths
==================================================

The RTL change that shortens the drain select, the age update and the window
increment reached ``rtl/`` with file dates older than P9's synthesis, so
ORFS, which decides by dates, would have kept the old netlist. P11 was
therefore built in a fresh variant (``make grt FLOW_VARIANT=r2``), from
synthesis, while R1 was routing the older database in ``base``. Both ran on
eight threads at once, which slowed global placement to 7 min 24.

Setup repair after detailed placement:

.. code-block:: text

   [INFO RSZ-0094] Found 139 endpoints with setup violations.
       0* |  0 |  0 |  0 | 0 |  0 | +0.0% | -0.885 | -207.9 | -30.0 | 139 | u_update_file/fire_bank\[3\]$_DFF_PN0_/D
     200* |  0 | 68 | 72 | 0 | 29 | +0.0% | -0.134 | -197.1 |  -0.4 | 139 | gen_lane\[1\].u_lane/l1_ray\[52\]$_DFF_PN0_/D
   [INFO FLW-0912] Rebuffer cells in chains: 64
   [INFO RSZ-0026] Removed 64 buffers.
       0* |  0 |  0 | 72 | 0 |  0 | +0.0% | -0.783 | -198.2 |  -4.3 |  15 | gen_lane\[0\].u_lane/l1_ray\[49\]$_DFF_PN0_/D
    final |  0 | 29 | 72 | 0 | 25 | +0.0% | -0.284 | -197.3 |  -1.0 |   8 | gen_lane\[0\].u_lane/l1_ray\[49\]$_DFF_PN0_/D

   start unit                   end unit                     endpoints  worst ns   total ns
   u_det_intake                 gen_lane[0].u_lane                   8    -0.281      -0.92
   gen_lane[1].u_lane           u_update_file                        1    -0.003      -0.00

   -0.281  u_det_intake.lane_set$_DFFE_PN0P_/Q -> gen_lane[0].u_lane/l1_ray[49]$_DFF_PN0_/D

Before repair the worst path is now 0.89 ns short, against 1.24 ns in P6 on
the same kind of path. The update file, the sweep and the drain router close
with repair. What remains is the lanes' geometry select and column into the
ray product (``lane_set`` and ``lane_col`` to ``l1_ray``), eight endpoints of
lane 0. The chains on those endpoints were worth 0.15 ns to the repair's own
figure, but in P9 the same kind of chain lost 0.35 ns in legalization, so they
stay out.

========================================== ========= =========
item                                       P10       P11
========================================== ========= =========
setup slack before repair (ns)             -0.49     -0.89
worst setup slack, legalized (ns)          -0.00     -0.28
total negative slack (ns)                  -0.00     -0.93
worst hold slack (ns)                      -0.39     -0.40
placed cells                               77,346    77,422
placed cell area (um2)                     1,106,693 1,107,969
weighted routing congestion                1.12      1.14
========================================== ========= =========

The trial's bound of -0.43 ns is met with 0.15 ns to spare.
``placement.png`` shows P11.
