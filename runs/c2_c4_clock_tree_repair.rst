C2 to C4: clock tree repair on the lane paths
=============================================

C2 to C4 build the clock tree on the RTL of P9 and P10, whose worst placed
paths run from ``u_det_intake`` into the lanes' ray products. The tree itself
was built as in C1 (16 to 19 s, ``sg13g2_buf_16``, clusters of 8). What
changed was the repair after it.

- C2, on P9, started at -0.81 ns on the rebuffer chain that P9 had left and
  stood at -0.25 ns after 150 passes. It was stopped; P10 followed.
- C3, on P10, repaired setup from -0.36 ns to +0.001 ns, but with 146 new
  buffers, and after legalization ``timing_by_unit.tcl`` read -0.80 ns on
  ``u_det_intake.lane_col[0]`` to ``gen_lane[0].u_lane/l1_ray[30]``. The
  database held 157 rebuffer cells, most of them in chains on the lane paths:
  the failure of P9 once more.
- C4 takes the chains out after the tree as well. ``flow/rebuffer_chains.tcl``
  now holds the step as a procedure, which both ``place_repair.tcl`` and
  ``post_cts.tcl`` call before a second repair without buffering.

.. code-block:: text

   [INFO RSZ-0094] Found 74 endpoints with setup violations.
       0* |  0 |  0 |   0 | 0 |  0 | +0.0% | -0.358 | -237.3 | -9.4 | 74 | gen_lane\[1\].u_lane/l1_ray\[50\]$_DFF_PN0_/D
    final |  2 | 51 | 146 | 0 | 50 | +0.1% |  0.001 | -233.1 |  0.0 |  0 | gen_lane\[1\].u_lane/l1_ray\[82\]$_DFF_PN0_/D
   [INFO FLW-0912] Rebuffer cells in chains: 125
   [INFO RSZ-0026] Removed 127 buffers.
       0* |  0 |  0 | 146 | 0 |  0 | +0.0% | -0.321 | -234.3 | -5.8 | 51 | gen_lane\[1\].u_lane/l1_ray\[50\]$_DFF_PN0_/D
    final |  4 | 22 | 146 | 0 | 25 | +0.0% | -0.194 | -233.6 | -0.5 |  5 | gen_lane\[0\].u_lane/l1_ray\[50\]$_DFF_PN0_/D
   [INFO RSZ-0046] Found 742 endpoints with hold violations.
           0 |  0 |   0 | 0 | +0.0% | -0.713 | -136.568 | gen_bank[2].u_bank/u_sram/u_macro/B_DIN[0]
       final |  0 | 885 | 0 | +0.6% |  0.050 |    0.000 | gen_lane[1].u_lane/l1_ray[70]$_DFF_PN0_/SCD

Without buffering, sizing leaves five lane endpoints short, but the database
is what the timer says it is. After legalization:

.. code-block:: text

   start unit                   end unit                     endpoints  worst ns   total ns
   u_det_intake                 gen_lane[0].u_lane                   5    -0.188      -0.49
   gen_bank[0].u_bank           u_sweep                             10    -0.057      -0.31

   -0.188  u_det_intake.lane_set$_DFFE_PN0P_/Q -> gen_lane[0].u_lane/l1_ray[50]$_DFF_PN0_/D
   -0.057  gen_bank[0].u_bank/w_valid$_DFF_PN0_/Q -> u_sweep/window[4]$_DFFE_PN0P_/D

The remaining lane paths are the geometry select (``lane_set``) and the
column into the ray product, a logic depth that repair cannot take out. The
hold repair put 885 ``sg13g2_dlygate4sd3_1`` cells in, most of them at the
SRAM write data and address pins, whose hold misses were the worst (-0.71 ns
at slow before repair).

Clock figures of C4, from ``make cts-report`` (one corner a session,
placement parasitics):

======================================= ============== ==============
item                                    slow           fast
======================================= ============== ==============
register arrivals (ns)                  2.30 to 3.01   1.20 to 1.62
mean arrival, insertion delay (ns)      2.63           1.32
latency skew, report_clock_latency (ns) 0.98           0.56
port registers from the mean (ns)       -0.11 to +0.11 -0.09 to +0.05
SRAM clock pins from the mean (ns)      -0.02 to +0.28
======================================= ============== ==============

``report_clock_skew`` gives 1.78 ns (setup, slow) because it counts the
clock gates' own clock pins as sinks. The tree holds 2,143 ``sg13g2_buf_16``.

================================= =========== =========== ===========
item                              C3          C4          change
================================= =========== =========== ===========
worst setup slack (ns)            -0.80       -0.19       +0.61
total negative slack (ns)         -1.64       -0.80
worst hold slack (ns)             +0.01       +0.01
rebuffer cells                    157         32
placed cells                      81,070      80,941
placed cell area (um2)            1,225,638   1,224,664
clock tree stage                  3 min 02    3 min 57
================================= =========== =========== ===========
