FP9 and FP10: the release run of release 1.1 and its repeat
============================================================

FP9 was the first release run of release 1.1: ``make signoff SIGNOFF_FLAGS=--release
NUM_CORES=8`` from a clean clone of 7bfc436, started at 04:29 with an empty
``HOME`` and a bare environment (``PATH``, ``FLOW_HOME``, ``PDK_ROOT``,
``PYTHON_EXE``, ``LANG``). It built the block to GDS with both ECO rounds and
the reroute stage, wrote the views, compared them with flat timing, ran the
whole ``signoff`` with the release bars and, beside it, the drc check with
the kit's main and extra rules, and ran the project's checks, with no hand
step between. FP10 is the same command from a second clean clone of the
same commit, started at the same time.

======== ======================= ========================== =======
build    checkout                 cores it could see         threads
======== ======================= ========================== =======
FP9      ``/work/...``            8 (``taskset -c 0-7``)     8
FP10     ``/var/cache/...``       7 (``taskset -c 8-14``)    8
======== ======================= ========================== =======

The commits after 7bfc436 add the records, the README, the integration
notes, the layout picture and ``make views-figures`` (a report of the notes'
figures that ``make signoff`` does not run). The flow's inputs, the
constraints, the views' scripts, the sign-off configuration and
``runs/signoff.csv`` did not change, so a clean ``make signoff`` of the
release commit runs what FP9 ran.

Repeat
------

Every database of FP9 and FP10 has the same SHA-1, from synthesis to the
final one, the global route's included this time:

.. code-block:: text

   1_synth       e5e99b9845bc3141     5_1_grt       980558ecda186bf3
   3_3_place_gp  8b0f4fad5fac24f6     5_2_route     163ca8a0c867ee4e
   3_4_resized   19cb7219b596fdf9     5_4_eco       a4e60061a9696eff
   3_5_place_dp  4f18f3d0bd5648d7     5_5_eco       fb0abe015a822e3f
   4_1_cts       98de089497806881     5_6_reroute   7d3938f83e621a34
                                      6_final.odb   7d3938f83e621a34

The final DEF and netlist are identical, the SPEF differs only in its date
line, and the GDS has the same 12,223,487 records, equal but for the dates
of its library and structure headers. Of the views, the LEF, the netlist,
both SDC files, the three Liberty models and the three compare reports are
identical; the GDS and SPEF views differ as above. Of the 90 figures in the
two ``signoff`` reports, only the RTL simulation's run time differs (12.1
and 10.8 s). Up to ``5_5_eco`` every database is also FP7's (same SHA-1),
except ``5_1_grt``, which differed between FP7 and FP8 as well in 1,190
bytes with the same cells, places and route guides.

Timing through the flow
-----------------------

================================= ============== =========== ================
stage                             worst setup    TNS         read by
================================= ============== =========== ================
global route                      +0.22 ns       0           the stage's hook
routed, before the ECO            -0.090 ns      -0.138 ns   the ECO's session
ECO round 1, end                  +0.142 ns      0           the ECO's session
ECO round 2, start (extracted)    +0.134 ns      0           the ECO's session
final, extracted at 1.12          +0.134 ns      0           ``signoff`` slack
================================= ============== =========== ================

The first ECO round put buffers on 13 scan ports, gave one register a clock
buffer of its own (0.342 ns of clock slew at slow), added buffers after two
weak drivers of the update file and routed 1,067 nets again; the second
found nothing to repair and routed 16 again. The reroute stage routed
``gen_bank[5].u_bank/_0825_`` again. FP9 reached the GDS at 06:34 (2 h
5 min; detailed route ended at 05:35, the ECO at 06:21, the reroute at
06:29), the views and their comparison at 06:42, the release ``signoff``
run at 07:01 and the project's checks at 07:14. FP10 ran about ten minutes
behind it. Both ran beside each other and beside the figure and driver runs
below, so their times are longer than FP7's.

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 268 s
   PASS  drc          3 of 3 items passed, 1108 s
   PASS  lvs          10 of 10 items passed, 1146 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS enza_vox: 30 passed; not applicable: frozen, rebuilt, levels, faults

FP10 gave SIGNOFF PASS with 29 passed: its checkout has no locked copy of
the limits beside it, so the lock check was not applicable there.

Setup +0.134 ns at slow (``u_update_file/fire_bank[10]`` from
``gen_drain[0].chosen[8]``; +1.785 typical, +2.132 fast), hold +0.050 ns at
fast, shift setup +23.91 ns, recovery +0.765 ns (``rst_n``), clock pin slew
81.4 ps at the registers, IR drop 1.52 mV (0.13%), power 66.9 mW, 84,324
placed cells, utilization 59.7%, 4,876,312 um of wire, LVS, antennas and
routing clean. The record check passed against FP6's figures in
``runs/signoff.csv``, so they were not renewed.

The drc run with the kit's extra rules, which ``make signoff`` had started
beside the release run at 06:42, had not ended in either clone when the
machine that ran them stopped, so neither ``make signoff`` finished and no
verdict of the full deck exists for FP9 or FP10. FP11 and FP12 repeated the
release run on another machine (``fp11_fp12_release_run.rst``).

Own checks and views
--------------------

The project's checks passed: the four-state run, scan shift through 8
chains of 8,198 flops, requirement 9 (lanes to entries +0.182 ns, bank
forwards +0.300 ns and more, the update file's flops over 8.2% of the core),
utilization 59.7%, and the port registers within 0.5 ns of the mean clock
arrival at slow and fast. ``make clock-skew`` also reports bank 3's SRAM
clock pins at 0.161 ns of slew at slow, over the 150 ps of the registers'
clock pins. ``signoff``'s clocks check counts register sinks only, and its
electrical check holds the pins to the macro's limit of 0.595 ns; both
passed. The net is ``delaynet_26_clk``: one ``sg13g2_buf_16`` drives bank
1's ``A_CLK`` and bank 3's ``A_CLK`` and ``B_CLK`` over 0.157 pF of wire. The
same figure stood in FP7 and was not reported there.

``make views-compare`` passed at slow, typical and fast, the worst port
10 ps optimistic (``scan_out[6]`` setup at fast) and 9 ps pessimistic.
``make views-figures`` ran afterwards on a copy of FP9's Liberty models, LEF
and compare reports with FP9's final database and DEF; its report is
``fp9_views_figures.txt``, and the integration notes take their outline,
pin, strap, arc, pin load, clock-tree and clock slew figures from it.

Driver sensitivity
------------------

The slow model was compared with flat timing of FP9's database with other
driving cells on both sides: a copy of ``flow/views_compare.tcl`` beside a
copy of ``flow/enza_vox.sdc`` whose ``set_driving_cell`` line was replaced,
two threads each. The model stays the one written with ``sg13g2_buf_4``.

======================================= ================ ================ =======
driver                                  optimism, setup  optimism, hold   items
======================================= ================ ================ =======
``sg13g2_buf_1`` on every input          0.218 ns         0.213 ns         29
``sg13g2_buf_2`` on every input          0.093 ns         0.091 ns         17
``sg13g2_buf_8`` on every input          0.044 ns         0.045 ns         11
``sg13g2_buf_16`` on every input         0.049 ns         0.050 ns         16
``sg13g2_buf_16`` on the clocks only     0.050 ns         0.050 ns         17
``sg13g2_buf_1`` on data inputs only     0.086 ns         0.001 ns         6
======================================= ================ ================ =======

Each fails the 20 ps tolerance, as it should: the model is exact for the
SDC's driver only (integration notes, Model accuracy). V2 had found 0.222,
0.092, 0.040, 0.043, 0.043 and 0.089 ns on FP6's database.
