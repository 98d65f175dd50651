P8 and C1: placement on the reworked update file, and the first clock tree
==========================================================================

P8 is the flow of P7 from synthesis on the next RTL, in which the update
file's drain selection was reworked (16,656 cells in the update file against
13,458 in P6). C1 builds the clock tree on P8 and repairs setup and hold.
Both ran in one ``make cts`` from synthesis, on eight threads.

Placement (P8)
--------------

Setup repair after detailed placement started from 168 failing endpoints:

.. code-block:: text

       0* |  0 |  0 |  0 | 0 |  0 | +0.0% | -0.913 | -207.2 | -61.4 | 168 | u_update_file/drain_valid\[1\]$_DFF_PN0_/D
    final |  0 | 34 | 19 | 0 | 12 | +0.0% |  0.011 | -197.0 |   0.0 |   0 | u_sweep/window\[23\]$_DFFE_PN0P_/D

After legalization ``timing_by_unit.tcl`` finds no failing endpoint (worst
setup slack +0.01 ns). Global placement reported a weighted routing
congestion of 1.13. ``placement.png`` is this placement.

Clock tree (C1)
---------------

The tree was built with clusters of 8 and buffers every 100 um
(``sg13g2_buf_16`` throughout). The builder split the clock into a register
tree of 3,965 sinks and a tree of 92 sinks for the SRAM clock pins and the
clock gates, and gave each gated net of more than eight registers its own
small tree. ``post_cts.tcl`` then read the SDC again with propagated clocks
and repaired setup and hold with both corners loaded:

.. code-block:: text

   [INFO RSZ-0094] Found 142 endpoints with setup violations.
       0* |  0 |  0 |  0 | 0 |  0 | +0.0% | -0.433 | -244.8 | -20.7 | 142 | u_update_file/gen_age_row\[5\].gen_age_column\[12\].current$_DFFE_PN0P_/D
    final |  0 | 74 | 38 | 0 | 31 | +0.0% |  0.002 | -233.4 |   0.0 |   0 | gen_lane\[0\].u_lane/l1_ray\[55\]$_DFF_PN0_/D
   [INFO RSZ-0046] Found 741 endpoints with hold violations.
           0 |  0 |   0 | 0 | +0.0% | -0.645 | -113.451 | gen_bank[7].u_bank/u_sram/u_macro/B_DIN[3]
       final |  1 | 802 | 0 | +0.5% |  0.050 |    0.000 | gen_bank[5].u_bank/w_word[1]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 802 hold buffers.

The worst hold misses were the SRAM write data and address pins, as planned
for the delay cells. Hold repair used ``sg13g2_dlygate4sd3_1`` for 801 of the
802 cells. After it, only 5 of the SRAM's flop-fed inputs are still driven
straight from a flop, and those meet hold without a delay cell.

The clock figures below come from ``flow/clock_report.tcl`` (``make
cts-report``), one corner a session, with placement parasitics. An arrival is
the rising edge's, midway between early and late.

======================================= ============== ==============
item                                    slow           fast
======================================= ============== ==============
register arrivals (ns)                  2.25 to 2.87   1.21 to 1.50
mean arrival, insertion delay (ns)      2.63           1.32
latency skew, report_clock_latency (ns) 0.88           0.42
port registers from the mean (ns)       -0.12 to +0.08 -0.10 to +0.08
SRAM clock pins from the mean (ns)      -0.16 to +0.17 -0.06 to +0.14
worst setup slack (ns)                  +0.01
worst hold slack (ns)                   +0.03          +0.03
======================================= ============== ==============

The 166 port registers are within 0.12 ns of the mean at both corners,
against the 0.5 ns that the port budgets allow. The SRAM clock pins sit
within 0.17 ns of the mean, so the read path got no useful skew. None was
needed, because setup repair closed that path with the tree balanced.

Hold read with both corners in one session is 0.08 ns worse at the detection
inputs (-0.05 ns at ``u_det_intake.pin_data[45]``). With two corners loaded
the reference pin that carries the port delays takes a latency that is not
the fast corner's own mean. One corner a session, as sign-off times it, the
same path has +0.03 ns. Port timing is therefore read from single-corner
sessions.

================================= =========== =========== ===========
item                              P8 placed   C1 tree     C1 repaired
================================= =========== =========== ===========
worst setup slack (ns)            +0.01       -0.43       +0.01
total negative slack (ns)         0           -20.7       0
worst hold slack (ns)             -0.35       -0.65       +0.03
placed cells                      77,859                  81,274
placed cell area (um2)            1,109,477               1,222,548
utilization                       55.9%                   58.7%
================================= =========== =========== ===========

Run times: synthesis 1 min 26, floorplan 18 s, global placement 5 min 44,
resizing 35 s, detailed placement with setup repair 1 min 47, clock tree with
repair 2 min 28.
