FP7 and FP8: two clean builds of one commit
===========================================

FP7 and FP8 are ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8`` from
two clean clones of e1c4af8, started together at 23:41: the flow with
D1's fix (no mirroring), G11's buffers and reset tree and G12's setup pass
after hold, the views with the new model writing and ``make views-compare``,
and the release run. Both had an empty ``HOME`` and a bare environment.

======== ======================= ========================== =======
build    checkout                 cores it could see         threads
======== ======================= ========================== =======
FP7      ``/work/...``            8 (``taskset -c 0-7``)     8
FP8      ``/var/cache/...``       7 (``taskset -c 8-14``)    8
======== ======================= ========================== =======

Repeat
------

Every database of the two builds has the same SHA-1, from synthesis to the
final one:

.. code-block:: text

   1_synth       e5e99b9845bc3141     4_1_cts       98de089497806881
   3_3_place_gp  8b0f4fad5fac24f6     5_2_route     163ca8a0c867ee4e
   3_4_resized   19cb7219b596fdf9     5_4_eco       a4e60061a9696eff
   3_5_place_dp  4f18f3d0bd5648d7     5_5_eco       fb0abe015a822e3f
                                      6_final.odb   fb0abe015a822e3f

with one exception: ``5_1_grt.odb`` differs in 1,190 bytes. Its instances,
places, orientations, the order of each net's pins and every net's route
guides, in order, are the same, as is every line of the stage's log but the
router's run time, and the detailed route after it is identical. The final
GDS and SPEF differ only in the dates their headers carry. FP8 was stopped
during its ``signoff`` run once its final database was known to be FP7's.

Timing through the flow
-----------------------

================================= ============== =========== ================
stage                             worst setup    TNS         read by
================================= ============== =========== ================
placement repair                  +0.209 ns      0           placement log
global route                      +0.22 ns       0           the stage's hook
routed, before the ECO            -0.090 ns      -0.14 ns    the ECO's session
ECO round 1, end                  +0.142 ns      0           the ECO's session
ECO round 2, start (extracted)    +0.134 ns      0           the ECO's session
final, extracted at 1.12          +0.134 ns      0           ``signoff`` slack
================================= ============== =========== ================

FP5 read -0.396 ns routed and -0.318 ns at sign-off. The first round put
buffers on 13 scan ports, resized 7 cells for setup, added 27 buffers for
slew, load and fanout and 23 for hold, and routed 1,067 nets again; the
second had nothing to repair and routed 16 nets again. The flow took 1 h
43 min to the GDS (route 42 minutes, the ECO 37), the views and their
comparison 8 minutes, the release run 14 minutes and the project's checks
5, 2 h 10 min in all.

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed
   FAIL  drc          3 of 4 items passed, 723 s
         fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1602.72, 691.07) in enza_vox
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL enza_vox (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

Everything else passed: setup +0.134 ns at slow (+1.785 typical, +2.132
fast), hold +0.050 ns at fast, clock pin slew 81.4 ps, IR drop 1.52 mV
(0.13%), power 66.9 mW, 84,324 placed cells, utilization 59.7%, LVS,
antennas and routing clean, and the record within 2% of FP6's figures. The
project's checks passed (four-state run, scan shift through 8 chains of
8,198 flops, requirement 9 with lanes to entries +0.182 ns, utilization,
port registers within 0.5 ns of the mean). ``make views-compare`` passed at
slow, typical and fast, the worst port 10 ps optimistic (``scan_out[6]``
setup at slow) and 9 ps pessimistic.

The M2.b marker is a notch on net ``gen_bank[5].u_bank/_0825_``: the router
left its Metal2 wire 5 nm off the pin's Via1 and Via2 stack,

.. code-block:: text

   NEW Metal2 ( 1602715 690900 ) ( 1602720 * )
   NEW Metal2 ( 1602715 690900 ) ( * 691190 )
   NEW Metal2 ( 1602720 690900 ) RECT ( -100 -570 100 0 )

and its own check passed it. ``flow/reroute.tcl`` now routes the listed
nets again after the second ECO round, as its own stage (``5_6_reroute``).
On FP8's copy of the database the net came out on the pin's track with no
jog, and after the finishing stages ``signoff run --only
drc,lvs,routing,antenna,electrical,slack`` (main deck only) passed all six:
setup +0.134 ns, hold +0.050 ns. The same drc run on FP7's GDS failed on
the marker and exited 1, which is what ``make signoff`` relies on for its
second drc run.

The release run left the kit's extra DRC rules out although the
configuration sets ``[decks] extra_rules = true``: ``signoff`` 1.6d leaves
them out of any release of over 10,000 cells. ``make signoff`` now runs the
drc check a second time beside the release run, without the release bars,
which runs the main and the extra rules.

The drc check with the main and the extra rules was then run on FP8's
rerouted layout (``signoff run --only drc``, ``[decks] extra_rules =
true``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6462 s
         deck: ran 862 KLayout rules
         note: density was not checked

So the layout that the next release run will build, FP7's with the reroute
stage, has no marker in the kit's full deck. The release run must still show
it itself.
