R6 and R7: detailed routes with the revised ECO
===============================================

R6 is ``make final`` on G6 (P12's placement, C6's tree), that is with the
fitted wire model, the repair margins, the turned banks and the credit return
registers beside the update file, but without the ray-word copy region of
P14. Its ECO is the two-step one of E2, on a SPEF per corner at sign-off's
capacitance factors. The ORFS finishing stage then found the RTL of DR-21
newer than the netlist and started again from synthesis; it was stopped, the
routed database was copied to the variant ``r6`` and finished there with the
flow's ``do-finish`` and ``do-gds`` steps, so R6's netlist is the RTL before
DR-21. Sign-off ran from a clone at commit 250dfe4 with the checks listed
below. Eight threads throughout.

Stages
------

================================== ============== ===========================================
step                               time           result
================================== ============== ===========================================
detailed route                     30 min         0 violations after the 5th iteration
antenna repair and reroute         two rounds     14, then 2, then 0 antenna violations
ECO, extraction and repair         3 min          see below
ECO, detailed route and antennas   about 30 min   0 violations, antennas 20, 2, 0 in three rounds
finishing and GDS                  5 min 35 s     flow's IR report 2.31% on VDD (see I1)
================================== ============== ===========================================

The ECO on the SPEF at 1.12 times the extracted capacitance:

.. code-block:: text

   worst slack max -1.846      tns max -74.649          (before the ECO)
   [INFO RSZ-0038] Inserted 49 buffers in 61 nets.      (repair_design)
   final | ... 65 resized ...          | -1.798 | ... | -27.2 | 48   (sizing)
   final | ... 21 resized, 280 buffers | -1.545 | ... | -34.6 | 64   (buffering)
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0942] Nets routed again after the ECO: 1664

Buffering now works and raised the worst slack by 0.25 ns, but the
endpoint TNS grew from -27.2 to -34.6 ns, as E2 found with placement as the
source.

Sign-off
--------

``signoff run signoff/enza_vox.toml --only placement,macros,grid,routing,
antenna,corners,parasitics,slack,clocks,electrical,constrained,exceptions,goals``:

=============== ======================================================= ===========================================
check           FP2                                                     R6
=============== ======================================================= ===========================================
slack           -2.30 ns, 257 endpoints, TNS -99.0 ns                   -1.40 ns, 78 endpoints, TNS -47.1 ns
hold            +0.02 ns                                                +0.019 ns
clocks          4 pins at 236.6 ps (geometry set 0)                     4 pins at 197.8 ps (geometry origin words)
slew, slow      25 pins, worst 3.61 ns (bank 2 B0 word)                 11 pins, worst 2.67 ns (update file)
slew, typical   2 SRAM pins at 0.61 ns against 0.476 ns                 none
capacitance     1 net, 337.7 fF                                         6 nets at slow, worst 413.5 fF
others          pass                                                    placement, macros, grid, routing,
                                                                        antenna, corners, parasitics,
                                                                        constrained and exceptions pass
goals           not run                                                 die area passes; the bench figure was not
                                                                        measured in this subset (error)
=============== ======================================================= ===========================================

By unit (``flow/timing_by_unit.tcl`` on the routed database, extraction at
1.12, the same -1.3994 ns as sign-off):

.. code-block:: text

   u_det_intake        gen_lane[1].u_lane    42   -1.399   -30.42
   u_update_file       u_update_file         17   -1.392   -13.26
   gen_lane[0].u_lane  gen_lane[0].u_lane     2   -0.519    -0.58
   u_det_intake        gen_lane[0].u_lane    12   -0.405    -2.68
   gen_lane[0].u_lane  u_update_file          5   -0.064    -0.20

- The drain crossing is closed: nothing fails from ``u_drain_router`` into
  the update file, where FP2's worst path began.
- The lanes' first stage, from the intake to lane 1, is P12's weakness
  before routing (W1) and is taken out by P14's ray-word copy region, which
  R6 does not have.
- The update file's own loop remains: ``fire_bank`` and ``chosen``, through
  the credit counts and the age select, back to ``fire_bank``
  (``fire_bank[7]`` to ``fire_bank[9]``, -1.392 ns). It read -0.23 ns at
  placement, -0.31 ns after the tree and -1.17 ns at global routing, so it
  grows with the wiring inside the fence, whose nets extract 16% over the
  estimate in the median (below).
- On that loop's worst path, four nets driven by cells that have no larger
  size in the kit carry most of the delay: a ``nand3_1`` on 198 fF (2.10 ns),
  a ``nand4_1`` on 93 fF (1.36 ns), a ``nor2_2`` on 83 fF (1.02 ns) and a
  ``nand3_1`` on 56 fF (0.67 ns), 5.1 ns of the path's 8.8 ns. Sizing, the
  only repair at global routing, cannot help them, and the ECO's buffering
  judged them on Steiner estimates lower than their extraction. Buffering
  at global routing, on the fitted model, is the next thing to try there.
- Bank 2's B0 word and the SRAM enables no longer miss: the banks' logic now
  sits at its own macro's pins. The remaining slew pins are in the update
  file and on a fanout tree (``fanout342xx``) into the banks' reset or scan
  enable, whose six buffers also carry the capacitance misses. These were
  buffered by ``repair_design`` after placement, since the placer now leaves
  such nets alone, and the ECO's ``repair_design`` did not bring them under
  300 fF. Not investigated further in this run.
- The clock pins over 150 ps are the geometry set's origin words, as in
  FP2. DR-21 gives them their own gate; R6 predates it.

``make requirement9`` on R6 (extraction at 1.12):

.. code-block:: text

   FAIL: lanes L5 to update file entries       -0.064 ns
   pass: bank 0 W to its registers              0.466 ns  (banks 1 to 7: 0.063 to 2.545 ns)
   pass: update file flops span 553.4 x 601.0 um at (274.1, 574.6), 8.0% of the core

Wire model after the route
--------------------------

``flow/wire_model.py check`` on R6's global-routed database against
sign-off's extraction of R6, a layout that the model was not fitted on, slow
corner, median and 90th percentile of extracted over estimated:

=========================== ============== ==============
nets                        platform       fitted
=========================== ============== ==============
1 to 30 fF                  0.652 / 1.065  0.734 / 1.112
30 to 100 fF                1.122 / 1.714  1.035 / 1.244
100 to 1,000 fF             1.332 / 1.783  1.024 / 1.220
over 30 fF                  1.147 / 1.725  1.033 / 1.240
over 30 fF, update file     1.339 / 1.771  1.161 / 1.286
over 30 fF, clock           0.988 / 1.394  0.959 / 1.136
resistance, over 100 um     1.343 / 1.896  0.862 / 0.991
=========================== ============== ==============

The median over 30 fF is within 4% of the estimate, inside the 10% aimed at.
The update file's nets stay 16% over it.

Not run on R6: the function, logic and deck checks (bench, gatesim, equiv,
rtl, structure, crossings, power, ir, drc, lvs, sdc, record), since its
netlist predates DR-21 and the closing run rebuilds everything.

R7: detailed route of G8, before its ECO
----------------------------------------

R7 routes G8 (P14's placement with the ray-word copy region, C8's tree), with
the flow's route steps called directly in the variant ``p14`` so that the
newer RTL of DR-21 did not restart synthesis. Detailed routing ended with
0 violations after two antenna rounds. Its ECO was still running when the
session ended, so only the routed database before the ECO was read, with
``flow/timing_by_unit.tcl`` (extraction at 1.12, slow corner):

.. code-block:: text

   u_update_file       u_update_file       31   -1.805   -20.43
   gen_lane[1].u_lane  u_update_file       75   -0.377    -9.39
   gen_bank[7].u_bank  gen_bank[7].u_bank   9   -0.206    -1.23
   gen_bank[1].u_bank  gen_bank[1].u_bank   6   -0.119    -0.42
   worst slack max -1.81   tns max -31.47   worst slack min 0.01

Against R6 before its ECO (-1.846 ns, TNS -74.6 ns), the lanes' first stage
no longer fails after routing, and the total halves. What is left is the
update file's drain-select loop (``chosen[10]`` to ``fire_bank[9]``), lane 1's
keys into the entries (requirement 9's path, 75 endpoints at up to
-0.38 ns) and a few bank paths. R7's ECO had repaired and was routing the touched nets when the session
ended. In its own session, on the SPEF at 1.12 with placement estimates for
the nets it buffered:

.. code-block:: text

   worst slack max -1.805      tns max -31.467          (before the ECO)
   final | ... 48 resized              | -1.676 | ... | -16.9 | 17   (sizing)
   final | ... 186 resized, 158 buffers| -0.516 | ... |  -4.4 | 10   (buffering)
   [INFO RSZ-0032] Inserted 16 hold buffers.
   [INFO FLW-0942] Nets routed again after the ECO: 2234

These are the ECO's own estimates. E2 found the re-extracted result of a
buffering ECO much worse than its session read. The ECO was later run again
from the same routed database, on six threads, with the same figures in its
session (-0.516 ns, TNS -4.388 ns, 2,234 nets routed again). R7 was then
finished and sign-off ran the subset named above on it:

.. code-block:: text

   OPEN  slack   fail setup/func/slow_1p08V_125C: -1.3438 ns, u_update_file/entry_bank[6]
                 to u_update_file/fire_bank[9]; 212 of 16846 endpoints miss, by 121 ns in all
   OPEN  electrical  slew 12 pins at slow, worst u_update_file/place17674/A 2.811 ns;
                 capacitance 5 pins at slow, worst fanout30838/X 408.9 fF (3 at typical, 1 at fast)
   OPEN  clocks  slew at typical 308.05 ps, gen_bank[6].u_bank/clear_word[8]/CLK; 8 of 8198 pins
   PASS  placement, macros, grid, antenna, parasitics, corners, exceptions, constrained, routing

Extracted, the ECO's buffering left setup at -1.34 ns with TNS -121 ns, far
from its own -0.52 ns. Two causes were found on the finished database.

- The update file's nets take long detours. The xnor2_1 ahead of
  ``place17674`` is 234 um from it, but its net is routed over 1,145 um, out
  to the core's west edge on Metal5 and back. Its global-route guide already
  takes that way, because the fence had no free Metal4 or Metal2 track on the
  direct one. This is the cause of the update file's setup and slew misses,
  and G10 (``g10_fence_routing.rst``) treats it.
- The ECO's ``repair_design`` ran before any parasitics source was set, so
  the nets it made were estimated with no wire (EST-0027). ``fanout30838``,
  a buf_1 that it added on a signal into all eight banks, drives 1,152 um of
  half perimeter and reads 408.9 fF routed. The ECO now repairs slew and
  load after the source is set to placement.

The clock miss moved from the geometry words (R6) to a bank register that the
tree builder hung on an upper-level net: ``clear_word[8]`` of bank 6 shares
``clknet_7_21_0_clk_regs`` with four leaf buffers 350 um from its driver.
Across the block 2,594 register clock pins sit on such nets, most of them
close to the driver. No fix has been run for this yet.
