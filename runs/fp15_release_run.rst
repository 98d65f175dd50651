FP15: release 1.3, the register request cleared by the core reset
=================================================================

FP15 builds release 1.3, whose RTL differs from release 1.2's by DR-23: the
register bridge's request is now cleared by the same reset as its
acknowledge synchronizer and ``cfg_ack`` (the configuration reset or the
core reset's ``cfg_clk`` synchronizer). The netlist changes, so the block
was laid out again from synthesis, as for release 1.2, rather than patched
on FP14's layout. An ECO would first have needed FP14's routed database,
which this machine did not hold, so a full run costs no more.

The fault
---------

DR-22 clears the acknowledge synchronizer at once when ``rst_n`` falls, but
the request register kept only the configuration reset. A request raised as
soon as ``cfg_ack`` is low waits for the synchronized acknowledge to fall.
If ``rst_n`` fell in that wait, ``request_start`` rose at that instant,
between ``cfg_clk`` edges. It sets the request and loads the 41 holder bits,
none of which the core reset clears, so near an edge the request could be
set while each holder bit kept the previous write's value, took the new one,
or went metastable. The core then applied that mix after the clear and
acknowledged it as the master's write. Zero-delay simulation always loads
the holders cleanly, so release 1.2's bench passed.

The fix and its check
---------------------

The request is now cleared by ``acknowledge_rst_n``. It is held low while
``request_start`` can move between edges, and it is set, with the holders
loading on the same edge, at the first edge after the release. The holders
and ``cfg_rdata`` keep no core reset: a load of the holders as the reset
falls is replaced on the edge that sets the request, and ``cfg_rdata`` is
marked invalid by ``cfg_ack``, which the same reset clears, until it is
loaded again. An assertion in the bridge compares ``request_start`` at the
falling edge of ``cfg_clk`` with its value at the next rising edge while
the request is out of reset. The master's inputs settle by mid-cycle (the
register port's 10 ns input budget), so a change there comes from an
asynchronous clear. Yosys removes the check and its two falling-edge flops
(``chformal -remove``).

The bench's ``core_reset`` run adds 63 resets under a back-to-back write:
FRAMES is written, and a write of THRESHOLD[z] is raised 1 ns after the edge
on which ``cfg_ack`` falls. ``rst_n`` falls for 3 ns at 2, 3, 7, 9, 12, 14 and
16 ns before each of the three edges after the second request rises, at
three phases to clk. Each point checks that ``cfg_ack`` rises only after the
clear, that THRESHOLD[z] reads the second write's value, and that z-1, z+1,
z+32 and FRAMES read their reset values.

=================================== =========================== ===========================
bench ``core_reset``                release 1.2's bridge        release 1.3's bridge
=================================== =========================== ===========================
result                              fails at 102.113 us          passes (4.1 s of run)
first firing of the assertion       existing sweep of a write's  none
                                    phases, 17.3 ns point
firings in the new part (error      20 of 63: leads 2 to 9 ns   none
limit raised)                       before edge 1, all phases,
                                    and before edge 2, two
                                    phases
data checks                         pass (zero delay)           pass
=================================== =========================== ===========================

Release 1.2's bridge was run with the same assertion added, in a scratch
copy that is not kept. Leads of 12 to 16 ns, in the first half of a cycle,
never fire the assertion, which sees only the second half, where the
master's inputs are settled. Of the 63 points, 28 fall after the second
request has already started (every point before edge 3, and edge 2 at the
6.3 ns phase), so they test a reset under a request in flight rather than
in its wait. Two scratch bridges that copy the silicon fault (the data
holder, or the address holder, keeping the first write) were caught by the
new data checks. On release 1.3's RTL, ``signoff`` design, bench, coverage
and mutants passed: 100% of lines and 98.9% of branches, 28 of 30 and 20 of
20 mutants caught, the same two survivors.

The run
-------

``make final NUM_CORES=12`` ran from a clean clone of 4ee7a16, started at
18:26 with an empty ``HOME`` under ``taskset -c 0-11``, on a machine with 15
cores. The same clone was brought to 59f91b4, which adds the bench case
and documents only, and ``make signoff SIGNOFF_FLAGS=--release
NUM_CORES=12`` ran in it from 20:27 under ``taskset -c 0-13``. Its flow
stages were up to date, and it merged the GDS again (the same SHA-1).
Synthesis gave 71,733 cells, as for release 1.2.

Stage times (file dates): synthesis 18:27, placement 18:35, tree 18:39,
global route 18:55, detailed route 19:35 (40 min), ECO round 1 20:05,
round 2 20:22, GDS 20:28 (2 h 1 min from the start). FP14 took 2 h 37 min
with 1 h 9 min of detailed routing on another machine.

Timing through the flow
-----------------------

Global routing read +0.14 ns of setup after its hook's repair, on lane 0's
``l4_in_grid``, with no overflow (FP14 -0.42 ns on lane 1). The routed
database read -0.494 ns at the start of ECO round 1, on the update file's
``entry_older[1]``. Its setup repair by sizing took it to +0.129 ns with
seven larger gates (the first move to -0.095 ns), slew, fanout and load
repair added 28 buffers and hold repair 49, and round 1 ended at +0.134 ns
on its estimate. Round 2
started at +0.097 ns and -0.057 ns of hold on extraction and ended at
+0.264 ns. Round 1 gave four registers of banks 0 and 7 a clock buffer of
their own (0.169 to 0.382 ns of clock slew at slow on the routed database).
The stage that renames port-named nets renamed one net, as on FP14:

.. code-block:: text

   [INFO FLW-0959] Net scan_out[4], off its port, renamed port_net_scan_out_4
   [INFO FLW-0960] Nets renamed: 1

Databases
---------

SHA-1, first 16 digits:

.. code-block:: text

   1_synth       201464f1048d670a     5_1_grt        e54b3cbbad3f015f
   3_3_place_gp  216f5388f7051d95     5_2_route      8ce026707a561aa4
   3_5_place_dp  5f2133ea11ecf813     5_4_eco        4efc1b70569a19a1
   4_1_cts       ac7fdaffafbc5102     5_5_eco        158f36fca57e434f
                                      5_6_port_nets  f0f8be55c704054b
                                      6_final.odb    f0f8be55c704054b
                                      6_final.gds    b7cdd14dcbb5dd23

No second build of 4ee7a16 was made, so the repeat of this layout is not
shown.

Sign-off
--------

The views were written by 20:34 and ``make views-compare`` passed at slow,
typical and fast by 20:37:

.. code-block:: text

   worst optimism: setup 0.010 ns (scan_out[6]), hold 0.000 ns (cfg_rdata[24]), tolerance 0.020 ns
   views-compare slow: PASS
   worst optimism: setup 0.011 ns (scan_out[6]), hold 0.000 ns (cfg_rdata[20]), tolerance 0.020 ns
   views-compare typ: PASS
   worst optimism: setup 0.012 ns (scan_out[6]), hold 0.000 ns (det_data[18]), tolerance 0.020 ns
   views-compare fast: PASS

The worst pessimism was 11 ps (``scan_out[6]`` hold at fast). The release
run of ``signoff`` ended at 20:54 with every check passed but record:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 970 s
   PASS  lvs          10 of 10 items passed, 990 s
   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 19586, recorded as 19584 (within 0.02)
   SIGNOFF FAIL enza_vox (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The request register's reset pin is now reached by ``rst_n`` through
``u_core_cfg_reset_sync``, so the two exceptions from ``rst_n`` to
``cfg_clk`` in the functional SDC (a maximum delay and a hold false path)
each cover one more endpoint. The SDCs did not change. The record was
written again on FP15's database with ``signoff run signoff/enza_vox.toml
--only bench,size,placement,routing,power,ir,slack,constrained,exceptions
--record`` (e9c1ebf), and the release run of ``signoff`` was run again on
its own in the same clone at e9c1ebf, whose flow inputs are those of
4ee7a16:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 848 s
   PASS  lvs          10 of 10 items passed, 859 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS enza_vox: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It ran from 21:07 to 21:21 with its own output folder, so the first run's
report stayed in place for the figures below (the same database gives the
same figures).

The clone has no locked copy of the limits beside it, so the lock check was
not applicable.

The figures of ``report.json``: setup +0.263778 ns at slow (+1.815825
typical, +2.160842 fast) on the update file's ``entry_bank[75]`` to
``drain_valid[1]``, hold +0.050481 ns (shift, fast), shift setup +23.837 ns
and shift recovery +23.579 ns at slow, recovery +0.64062 ns at slow
(``rst_n`` to ``u_reset_sync``), removal at least +0.32029 ns (fast, at the
request's reset pin), clock slew 79.066 ps, IR drop 1.75 mV (0.146%), power
66.562 mW, 71,733 synthesized and 84,333 placed cells, utilization 59.63%,
4,858,241 um of wire, 28 of 30 mutants and 20 of 20 in control logic
caught.

========================== =================== ===================
figure                     FP14 (release 1.2)  FP15 (release 1.3)
========================== =================== ===================
setup, slow                +0.376 ns           +0.264 ns
hold, worst                +0.030 ns           +0.050 ns
``rst_n`` recovery, slow   +0.668 ns           +0.641 ns
clock slew, registers      67.1 ps             79.1 ps
SRAM clock pins, slow      0.120 ns            0.153 ns
IR drop                    2.69 mV             1.75 mV
power                      66.99 mW            66.56 mW
placed cells               84,472              84,333
lanes to entries (req. 9)  +0.500 ns           +0.520 ns
========================== =================== ===================

Own checks
----------

The project's checks passed: the four-state run, scan shift through 8
chains (1,162 six times, 1,163 and 65; 8,200 scan flops), requirement 9
(lanes to entries +0.520 ns, bank forwards +0.586 ns and more, the update
file's flops over 8.1% of the core), utilization 59.6%, and the 166 port
registers within -0.167 to +0.295 ns of the mean clock arrival at slow.
The clock report read one SRAM clock pin over 150 ps at slow:

.. code-block:: text

   slow: clock pin slew at most 0.153 ns at gen_bank[1].u_bank/u_sram/u_macro/A_CLK, 1 pins over 0.150 ns
   fast: clock pin slew at most 0.063 ns at gen_bank[1].u_bank/u_sram/u_macro/A_CLK, 0 pins over 0.150 ns

The report does not fail on it, and ``signoff`` holds the registers' 8,200
clock pins to 150 ps at the typical corner (79.1 ps). The SRAM's own limit
is 0.595 ns. It is an open item of release 1.3, as bank 3's 0.161 ns was of
release 1.1. The ECO gives clock buffers to register clock pins only.

``make views-figures`` on FP15's views gave ``fp15_views_figures.txt``.

Full DRC deck
-------------

The drc run with the main and the extra rules, which ``make signoff``
starts beside the release run, began at 20:41. Its parts extra1 (20:56),
extra2 (20:58), extra5 (21:06), extra3 (21:11), wells (21:14), front (21:18),
back (21:20), extra0 (22:06) and extra4 (22:34) wrote no marker (counted in
the ``.lyrdb`` files), and the check passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7028 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

Its deck item reads "ran 862 KLayout rules". extra4 took 6,771 s and extra0
5,110 s. ``make signoff`` then ended with exit status 2, because its release
run of ``signoff`` had failed the record check (above). The repeated release
run is the one that signs the release off.
