C5: clock tree on P11
=====================

C5 builds the tree on P11 with the flow of C4, in the variant ``r2``. Setup
repair reached -0.02 ns with 183 new buffers, of which 145 were rebuffer cells
in chains. With the chains removed, repair without buffering ended at
-0.61 ns, and hold repair then added 778 delay cells:

.. code-block:: text

       0* |  0 |   0 |   0 | 0 |  0 | +0.0% | -0.693 | -240.4 | -18.6 | 124 | gen_lane\[0\].u_lane/l1_ray\[49\]$_DFF_PN0_/D
    final |  1 | 109 | 183 | 0 | 89 | +0.1% | -0.019 | -233.2 |  -0.0 |   2 | gen_lane\[0\].u_lane/l1_ray\[29\]$_DFF_PN0_/D
   [INFO FLW-0912] Rebuffer cells in chains: 145
       0* |  0 |   0 | 183 | 0 |  0 | +0.0% | -0.721 | -234.9 |  -8.0 |  36 | gen_lane\[0\].u_lane/l1_ray\[49\]$_DFF_PN0_/D
    final |  4 |  33 | 183 | 0 | 37 | +0.0% | -0.611 | -234.4 |  -5.3 |  25 | gen_lane\[0\].u_lane/l1_ray\[49\]$_DFF_PN0_/D
           0 |  0 |   0 | 0 | +0.0% | -0.879 | -126.245 | gen_bank[6].u_bank/u_sram/u_macro/B_DIN[22]
       final |  0 | 778 | 0 | +0.5% |  0.050 |    0.000 | gen_bank[5].u_bank/b0_word[0]$_DFF_PN0_/SCD

After legalization (``make cts-report FLOW_VARIANT=r2``):

.. code-block:: text

   start unit                   end unit                     endpoints  worst ns   total ns
   u_det_intake                 gen_lane[0].u_lane                  18    -0.607      -3.68
   u_det_intake                 gen_lane[1].u_lane                   7    -0.306      -1.18

   -0.607  u_det_intake.lane_set$_DFFE_PN0P_/Q -> gen_lane[0].u_lane/l1_ray[49]$_DFF_PN0_/D

Every failing endpoint is a lane's ray product fed by the geometry select.
The rest of the design, the SRAM read paths and the bank forwards included,
meets setup with propagated clocks.

======================================= ============== ==============
item                                    slow           fast
======================================= ============== ==============
register arrivals (ns)                  2.24 to 2.78   1.12 to 1.54
mean arrival, insertion delay (ns)      2.61           1.31
latency skew, report_clock_latency (ns) 0.82           0.55
port registers from the mean (ns)       -0.08 to +0.16 -0.07 to +0.12
SRAM clock pins from the mean (ns)      -0.08 to +0.20 -0.07 to +0.14
worst hold slack, both corners (ns)     +0.02
======================================= ============== ==============

================================= =========== ===========
item                              P11 placed  C5
================================= =========== ===========
worst setup slack (ns)            -0.28       -0.61
total negative slack (ns)         -0.93       -4.87
worst hold slack (ns)             -0.40       +0.02
placed cells                      77,422      81,007
placed cell area (um2)            1,107,969   1,227,509
utilization                       56.0%       58.9%
================================= =========== ===========

The clock tree stage took 5 min 39, with a detailed route running beside it.
The lane paths are the open item of this stage: the repair cannot shorten the
select and multiply, and useful skew was not tried.
