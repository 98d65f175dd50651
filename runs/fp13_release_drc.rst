FP13: release 1.1 built again, with the kit's full DRC deck
==========================================================

FP13 is ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` from a clean
clone of 781a9f6, started at 17:45 with an empty ``HOME`` under
``taskset -c 0-7``, on a third machine (15 cores, 47 GB), with no other
build beside it. 781a9f6 changes only records, documents and the layout
picture after 0fd5348, so the flow's inputs are those of 7bfc436, which
FP9 and FP11 built. Its purpose is the verdict of the kit's full DRC deck
on the release layout, which FP11's run had not reached.

Repeat
------

FP13 built the same databases as FP11 and FP12 (SHA-1, first 16 digits):
``1_synth`` e5e99b9845bc3141, ``3_5_place_dp`` 4f18f3d0bd5648d7,
``4_1_cts`` 98de089497806881, ``5_1_grt`` 1ad88b8537650611, ``5_2_route``
163ca8a0c867ee4e, ``5_4_eco`` a4e60061a9696eff, ``5_5_eco``
fb0abe015a822e3f, ``5_6_reroute`` and ``6_final.odb`` 7d3938f83e621a34.
The GDS, ``6_final.gds``, has SHA-1 ab5f561b72bd50a8.

Stage times (file dates): synthesis 17:47, placement 18:02, tree 18:07,
global route 18:27, detailed route 20:25 (1 h 58 min), ECO round 1 21:53
(1 h 28 min), round 2 22:15, reroute 22:34, GDS 22:41 (4 h 56 min from the
start; FP11 took 3 h 57 min on its machine beside FP12), views and their
comparison 22:56.

Sign-off
--------

The release run of ``signoff`` ended at 23:42:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2368 s
   PASS  rtl          7 of 7 items passed, 2450 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS enza_vox: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its ``report.json`` figures equal FP11's: setup +0.134042 ns at slow
(+1.7845 typical, +2.131876 fast), hold +0.050114 ns, shift setup
+23.910175 ns, clock slew 81.375 ps, IR drop 1.523 mV, power 66.925 mW,
84,324 placed cells, utilization 59.69%, 4,876,312 um of wire, no DRC
marker with the main rules. ``make views-compare`` passed at slow, typical
and fast. The project's checks passed as in FP11: the four-state run, scan
shift through 8 chains (8,198 flops), requirement 9, utilization 59.7%, and
port registers within 0.5 ns of the mean clock arrival at slow (-0.089 to
+0.181 ns) and fast; bank 3's SRAM clock pins read 0.161 ns of slew at slow
again.

Full DRC deck
-------------

The drc run with the main and the extra rules that ``make signoff`` starts
beside the release run began at 22:56. After holding the GDS to the
database, ``signoff`` ran the deck's nine parts as single-threaded KLayout
processes, four at a time (command files and report dates):

.. code-block:: text

   part     start     end       markers
   extra0   23:06     running at 00:54
   extra4   23:06     running at 00:54
   extra1   23:06     23:36     0
   extra2   23:06     23:47     0
   back     23:36     23:51     0
   extra5   23:47     00:06     0
   wells    23:51     00:06     0
   front    00:06     00:21     0
   extra3   00:06     00:37     0

The markers were counted as ``<item>`` entries of each part's ``.lyrdb``.
The machine ran nothing else after the own checks ended, by 00:03, but a
CI run from 00:33 to 00:53. In FP11, on a machine that routed this block in
1 h 33 min where this one took 1 h 58 min, the parts began at about 14:18;
extra0 ended between 16:03 and 16:44, and extra4 was still running at
17:03. FP13's run was stopped with extra0 and extra4 unfinished, so the
full deck has no verdict on this layout. Seven of its nine parts, the main
rules among them, wrote no marker.
