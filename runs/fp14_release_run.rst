FP14: release 1.2, the register acknowledge cleared by the core reset
===================================================================

FP14 builds release 1.2, whose RTL differs from release 1.1's by DR-22: the
core reset now also clears the register bridge's acknowledge synchronizer
and ``cfg_ack``, through a second ``vox_reset_sync`` on ``cfg_clk``. The
netlist changes, so the block was laid out again from synthesis rather than
patched on release 1.1's layout.

``make final NUM_CORES=12`` ran from a clean clone of 36ec10f, started at
08:45 with an empty ``HOME`` under ``taskset -c 0-11``, on a machine with 15
cores. The same clone was then brought to 230892f, whose flow differs from
36ec10f only by the stage that renames a net (below), and ``make signoff
SIGNOFF_FLAGS=--release NUM_CORES=12`` ran in it from 12:45, rebuilding
only that stage and what follows it. Twelve threads were used instead of
eight to shorten the run. Synthesis gave the same netlist on eight threads
(a synthesis in another checkout, SHA-1 of ``1_synth`` cff728ad284284e3 in
both), and no second build at twelve threads was made, so the repeat of
this layout is not shown.

Timing through the flow
-----------------------

Global routing read -0.42 ns of setup after its hook's repair, on lane 1's
fourth stage (``l3_set`` through the origin select and adder to
``l4_in_grid``). Two gates with no larger size, a ``nand4_1`` and a
``nand3_1``, drove 48 and 49 fF at 0.79 and 0.68 ns a stage, which the ECO's
weak-driver step exists for. The route was let run. The routed database
read -0.060 ns at the start of ECO round 1, on the update file's
``drain_valid[1]``, and the lane path was no longer the worst. Round 1
ended at +0.138 ns on its estimate, round 2 started at +0.077 ns on
extraction.

Stage times (file dates): synthesis 08:46, placement 09:01, tree 09:07,
global route 09:20, detailed route 10:29 (1 h 9 min), ECO round 1 10:53,
round 2 11:16, GDS 11:22 (2 h 37 min from the start).

A loop in the final netlist
---------------------------

A first ``make signoff`` in the clone at e6601dd, from 12:27, was stopped at
12:44, once its release run of ``signoff`` had failed structure and equiv:

.. code-block:: text

   fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (eco_port_scan_out_4)
   fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[4]

The ECO's scan port buffers give a scan port a buffer when its net holds
anything but one buffer. On this layout ``scan_out[4]``'s net also feeds a
load of ``u_sweep`` through a repeater, so the port was buffered. For an
output the port is moved onto the buffer's new net, and the net left
behind kept the name ``scan_out[4]``. ``write_verilog`` wrote that net as
the port bit, joining the buffer's input to its output. The database
itself was right. Release 1.1's layout had no such port. The run was
stopped, and the stage ``5_6_port_nets`` (``flow/port_nets.tcl``) now
renames each net that carries a port's name but not that port, on the
second round's database, before fill and GDS. It renamed one net,
``port_net_scan_out_4``.

Release 1.1's stage that routed one net again (``flow/reroute.tcl``) names a
net of that layout's netlist and is not run.

Databases
---------

SHA-1, first 16 digits:

.. code-block:: text

   1_synth       cff728ad284284e3     5_1_grt        5e68fc1945e3f3e1
   3_3_place_gp  735bd0f961d6fa73     5_2_route      bc2d4b6e94effec2
   3_5_place_dp  0fcfe0645aaea8fb     5_4_eco        8defd94a96d1715e
   4_1_cts       271042f2ec4c40da     5_5_eco        8c3c7ec1ee2b8a99
                                      5_6_port_nets  517ea6e9957c2dd9
                                      6_final.odb    517ea6e9957c2dd9
                                      6_final.gds    f86300db3ac37a21

Fill and GDS ended at 12:51, the views at 12:57 and their comparison at
13:02.

Sign-off
--------

``make views-compare`` passed at slow, typical and fast (worst 10 ps
optimistic, ``scan_out[6]`` setup at fast; 9 ps pessimistic). The release
run of ``signoff`` ended at 13:24 with every check passed but record:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1314 s
   PASS  drc          3 of 3 items passed, 1355 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       14 of 17 items passed, 0 s
           fail excepted_endpoints: 19584, recorded as 19570 (within 0.02)
           fail exceptions: 32, recorded as 28 (within 0.02)
           fail setup_slack_ns: 0.3761, recorded as 0.097329 (within 0.17)
   SIGNOFF FAIL enza_vox (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

``runs/signoff.csv`` held FP6's figures. The SDCs' new bounds on ``rst_n``
to ``cfg_clk``, two exceptions in each mode, account for the four more
exceptions, and the new layout has 0.279 ns more setup slack than FP6. The record was written again
on FP14's database with ``signoff run signoff/enza_vox.toml --only
bench,size,placement,routing,power,ir,slack,constrained,exceptions
--record``, and the release run of ``signoff`` was run again on its own.
It ran from 14:39 in the same clone at 85c3985 (records only after
230892f) and ended:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1342 s
   PASS  drc          3 of 3 items passed, 1368 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS enza_vox: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone has no locked copy of the limits beside it, so the lock check was
not applicable.

The figures of ``report.json``: setup +0.376101 ns at slow (+1.735811
typical, +2.110552 fast) on lane 1's ``l3_set`` to ``l4_in_grid``, hold
+0.029983 ns (shift, fast), shift setup +23.829 ns (shift recovery +22.158
ns), recovery +0.66844 ns at slow (``rst_n`` to ``u_reset_sync``), clock slew 67.112 ps, IR drop 2.692 mV
(0.224%), power 66.992 mW, 71,733 synthesized and 84,472 placed cells,
utilization 59.77%, 4,849,519 um of wire, 28 of 30 mutants and 20 of 20 in
control logic caught.

Own checks
----------

The project's checks passed: the four-state run, scan shift through 8
chains (1,162 six times, 1,163 and 65; 8,200 scan flops), requirement 9
(lanes to entries +0.500 ns, bank forwards +0.376 ns and more, the update
file's flops over 8.0% of the core), utilization 59.8%, and the 165 port
registers within -0.030 to +0.193 ns of the mean clock arrival at slow. The
SRAM clock pins reach at most 0.120 ns of slew at slow (bank 6's
``B_CLK``), where release 1.1's bank 3 had 0.161 ns.

``make views-figures`` on FP14's views gave ``fp14_views_figures.txt``.
Against FP11's, the outline, pins and straps are the same, and the arcs,
pin loads, clock-tree paths and clock pin slews moved with the layout.

Full DRC deck
-------------

The drc run with the main and the extra rules, which ``make signoff``
starts beside the release run, began at 13:08. Its parts extra1 (13:30),
extra2 (13:33), extra5 (13:46), extra3 (13:52), wells (13:56), front (14:03)
and back (14:06) wrote no marker (counted in the ``.lyrdb`` files). extra0
and extra4 were still running at 14:30, so the full deck has no verdict on
this layout.
