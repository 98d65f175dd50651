P6: latest placement
====================

P6 ran ``make ci-flow``, ``make place`` and ``make place-report`` from a
clean build folder on the RTL of the time, with the flow as committed. It is
the placement in ``placement.png``.

Checks
------

.. code-block:: text

   check_flow: clean, 8 macros, flow/enza_vox.sdc
   check_flow: clean, 8 macros, flow/enza_vox_shift.sdc
   PASS  lock         2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL enza_vox (not signed off): 4 passed; not applicable: placement
   check_floorplan: 55 passed, 0 failed

Synthesis
---------

============================== ========== =============
item                           cells      area (um2)
============================== ========== =============
all instances                  68,129     2,132,715
SRAMs                          8          1,205,317
synthesis buffers (removed)    5,695      54,768
logic cells                    62,400     872,630
of which flops                 7,890      387,000
of which clock gates           76         2,340
============================== ========== =============

Floorplan
---------

================================ ============== ===============
item                             plan           P6
================================ ============== ===============
die (um)                                        2,413.4 x 1,731.2
core (um)                        2,150 x 1,540  2,393.3 x 1,708.6
aspect                           1.4            1.40
utilization at the floorplan     54%            54.0%
west region (um)                 550            792
macro columns at x (um)                         822.2 and 1,697.8
spine between halos (um)         150            150
pair channels (um)               150            150
central band (um)                about 300      530
update file fence                at most 15%    7.2% (521 x 563 um)
================================ ============== ===============

After legalization (cell area over the region's area, halos left out):

=================== ============== =========
region              size (um)      density
=================== ============== =========
west region         792 x 1,709    39.6%
update file fence   521 x 563      55.9%
upper pair channel  1,581 x 110    31.9%
lower pair channel  1,581 x 110    41.4%
central band        1,581 x 489    49.7%
=================== ============== =========

The 200 read capture flops sit 24 to 47 um from their ``A_DOUT`` pins (29 um
on average). The scan chains hold all 7,874 scan flops: seven of 1,115 or
1,116 on clk and one of 63 on cfg_clk, with the four synchronizer first stages
each followed by its second stage. Global placement reported a weighted
routing congestion of 1.12, and legalization moved cells 2.8 um on average
(77 um at most) and added 4% of wire length.

Timing
------

.. code-block:: text

   start unit                   end unit                     endpoints  worst ns   total ns
   u_drain_router               u_update_file                       23    -1.237     -11.20
   gen_bank[3].u_bank           u_sweep                              6    -0.759      -3.11
   gen_lane[1].u_lane           u_update_file                       69    -0.459     -12.04
   u_det_intake                 gen_lane[1].u_lane                  18    -0.367      -2.40
   u_update_file                u_update_file                       23    -0.186      -2.67
   u_sweep                      u_sweep                              1    -0.049      -0.05

   worst slack max -1.24
   tns max -31.47
   worst slack min -0.34
   cells 75788, cell area 1092136 um2, macros 1205201 um2, utilization 56.2%

Against the trial's -0.43 ns, three groups miss:

- ``u_drain_router.credit_return[0]`` to ``u_update_file/fire_bank[3]``
  (-1.24 ns): after the returned credit, 33 cells of the credit count and the
  oldest-first drain selection in one cycle.
- ``gen_bank[3].u_bank/clearing`` to ``u_sweep/window[24]`` (-0.76 ns): the
  end of the table clear gates the window counter, whose increment is a
  ripple of 11 NAND/NOR pairs (3.7 ns).
- ``gen_lane[1].u_lane/out_key[19]`` to ``u_update_file/entry_older[94]``
  (-0.46 ns): the key's fan-out to every entry's comparator, into the age
  order.

The rest is within 0.37 ns and has not been sized yet. The worst hold path is
``gen_bank[2].u_bank/b0_word[3]`` into its SRAM (-0.34 ns against the macro's
0.64 ns hold time), one of the SRAM inputs that the plan gives a delay cell.

Run times
---------

======================== =========
step                     time
======================== =========
synthesis                1 min 26
floorplan                18 s
global placement         5 min 6
resizing                 30 s
legalization             36 s
``make ci-flow`` in all  9 min 6
======================== =========

What was not run: global and detailed routing, so there is no overflow or DRC
figure; setup repair before the clock tree; hold repair.
