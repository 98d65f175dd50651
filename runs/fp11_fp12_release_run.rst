FP11 and FP12: the release run of release 1.1 and its repeat
============================================================

FP11 is release 1.1's release run: ``make signoff SIGNOFF_FLAGS=--release
NUM_CORES=8`` from a clean clone of 0fd5348, started at 09:50 with an empty
``HOME``, on a machine other than the one of FP9 and FP10. FP12 is the same
command from a second clean clone of the same commit, started at the same
time. The flow's inputs, constraints, views' scripts, sign-off configuration
and ``runs/signoff.csv`` at 0fd5348 are those of 7bfc436, which FP9 built.

======== ======================= ========================== =======
build    checkout                 cores it could see         threads
======== ======================= ========================== =======
FP11     ``/var/cache/...``       8 (``taskset -c 0-7``)     8
FP12     ``/var/cache/...``       7 (``taskset -c 8-14``)    8
======== ======================= ========================== =======

Repeat
------

FP11 and FP12 built the same databases (SHA-1, first 16 digits):

.. code-block:: text

   1_synth       e5e99b9845bc3141     5_1_grt       1ad88b8537650611
   3_3_place_gp  8b0f4fad5fac24f6     5_2_route     163ca8a0c867ee4e
   3_5_place_dp  4f18f3d0bd5648d7     5_4_eco       a4e60061a9696eff
   4_1_cts       98de089497806881     5_5_eco       fb0abe015a822e3f
                                      5_6_reroute   7d3938f83e621a34
                                      6_final.odb   7d3938f83e621a34

Every one of them but ``5_1_grt`` is also FP9's. FP9's global route
database was 980558ecda186bf3; the routed database that follows from it is
the same in all four builds, as between FP7 and FP8, so the difference does
not reach the layout. Its content was not compared, since FP9's database
was not kept. Global routing read +0.22 ns of setup and +0.05 ns of hold in
FP11, as in FP9.

Timing through the flow
-----------------------

Global route +0.22 ns, routed before the ECO -0.090 ns, ECO round 1 end
+0.142 ns, round 2 start +0.134 ns (the ECO's logs), as in FP9.

Stage times of FP11 (log dates): synthesis to the tree 20 minutes, global
route 17, detailed route 1 h 33 min (ended 12:00), ECO round 1 1 h 8 min
(13:08), round 2 18 minutes (13:26), reroute 15 minutes (13:41), GDS at
13:47 (3 h 57 min), views and their comparison at 13:59, release
``signoff`` at 14:35, own checks at about 14:50. FP12 ran beside it on the
other cores.

Sign-off
--------

FP11's release run ended:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1374 s
   PASS  ir           2 of 2 items passed, 1746 s
   PASS  lvs          10 of 10 items passed, 1887 s
   PASS  rtl          7 of 7 items passed, 2126 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS enza_vox: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

FP12 gave the same verdict. Neither clone has a locked copy of the limits
beside it, so the lock check was not applicable in either. The figures of
``report.json`` equal FP9's: setup +0.134042 ns at slow (+1.7845 typical,
+2.131876 fast), hold +0.050114 ns (shift, fast), shift setup +23.910175 ns,
clock slew 81.375 ps, IR drop 1.523 mV (0.127%), power 66.925 mW, 84,324
placed cells, utilization 59.69%, 4,876,312 um of wire. The record check
passed against FP6's figures, so they were not renewed.

The drc run with the main and the extra rules, which ``make signoff``
starts beside the release run, began at 14:08. At 16:03, when this record
was written, its parts front, back, wells, extra1, extra2, extra3 and extra5
had written their marker databases, with no marker in any (counted in the
``.lyrdb`` files), and extra0 and extra4 were still running, so neither
``make signoff`` had ended and the full deck has no verdict on this layout.

Own checks and views
--------------------

``make views-compare`` passed at slow, typical and fast (worst 10 ps
optimistic, ``scan_out[6]`` setup at fast; 9 ps pessimistic). The
project's checks passed: the four-state run, scan shift through 8 chains
(1,162 six times, 1,163 and 63; 8,198 flops), requirement 9 (lanes to
entries +0.182 ns, bank 7 forward +0.300 ns, the update file's flops over
8.2% of the core), utilization 59.7%, and port registers within 0.5 ns of
the mean clock arrival at both corners; the fast corner's clock pin slew at
most 0.095 ns, at bank 3's ``B_CLK``.

``make views-figures`` on FP11's views gave ``fp11_views_figures.txt``. It
is the report that FP9's views gave, but for the line that names the
views' folder.
