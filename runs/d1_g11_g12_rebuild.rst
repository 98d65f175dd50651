D1, Y1, G11 and G12: a rebuild that repeats, and the drain select at global routing
===================================================================================

A clean build of the release 1.0 commit on another machine came out with
another layout: routed -0.496 ns before the ECO against FP5's -0.396 ns, and
4.5 ps of setup at sign-off where FP6 had 0.097 ns. Synthesis gave the same
72,080 cells. These runs find where the builds part, remove the cause, and
move the drain select's margin from the ECO back into the flow.

D1: where the builds part
-------------------------

The probes ran FP5's commit in a second checkout at another path
(``/var/cache/...`` against FP5's ``/work/...``), on eight threads under
``taskset -c 0-9`` with an empty environment, and compared the SHA-1 of each
stage's database with FP5's. Where a stage differed, the stage was run again
from FP5's own input database.

=========================== ======================================== ==============
stage                       input                                    database
=========================== ======================================== ==============
synthesis to 1_synth.odb    RTL                                      equal
floorplan                   own                                      equal
global placement (3_3)      own                                      equal
global placement (3_3)      FP5's, glibc's AVX2 and FMA routines off equal
resizing (3_4)              own                                      equal
detailed placement (3_5)    own, equal to FP5's                      differs
detailed placement (3_5)    same, other path, no ``taskset``         as the line above
detailed placement (3_5)    same, at FP5's path                      equal to FP5
clock tree (4_1)            FP5's                                    differs
global route (5_1)          FP5's                                    equal
detailed route (5_2)        FP5's                                    equal
=========================== ======================================== ==============

In both stages that differ, every line of the log is the same but one:

.. code-block:: text

   3_5, FP5:    [INFO DPL-0020] Mirrored 29977 instances
   3_5, other:  [INFO DPL-0020] Mirrored 29978 instances
   4_1, FP5:    [INFO DPL-0020] Mirrored 32441 instances
   4_1, other:  [INFO DPL-0020] Mirrored 32442 instances

``optimize_mirroring`` in this OpenROAD gives a result that the checkout's
path changes. At one path, the number of visible cores and the environment
did not change it, and three runs repeated it. OpenROAD's own change "dpl:
make optimize_mirroring deterministic" came after the release installed
here. One cell mirrored differently is enough for the clock tree, the
repairs and the router to go their own way from there. The
placement hook now makes the command a no-op and the project's hooks no
longer call it (ed2a169). With that, 3_5_place_dp.odb from one input was
byte-identical at both paths (SHA-1 5ad48b91...). The cost is the mirroring's
own gain, 0.1% of wire length.

Y1: the synthesis script
------------------------

``ABC_AREA = 1`` selects the flow's ``abc_area.script``, whose ``map`` maps
for least delay before it recovers area and sizes, and the other script maps
to six-input LUTs first. Both were synthesized on one thread, which gave
the first 72,088 cells where FP5's eight threads gave 72,080, and timed
without wires at the slow corner:

================ ========== ============== ==================================
script           cells      area (um2)     update file, worst slack (no wires)
================ ========== ============== ==================================
``ABC_AREA = 1`` 72,088     2,180,173      +5.031 ns, 58 points
``ABC_AREA = 0`` 72,981     2,274,448      +4.557 ns, 48 points
================ ========== ============== ==================================

The drain select's logic takes 3.3 ns of the period, and at global routing
its worst path took 7.7 ns, so the wires, not the mapping, decide it. The
script stays. A delay target of its own for the update file
(``abc -D``) changed nothing, since the area script reads no target.

G11: buffers beside their drivers, and the reset tree
-----------------------------------------------------

FP5's worst global-route path, into ``drain_valid[1]``, had three weak gates
each driving a long wire to a buffer far away:

.. code-block:: text

   _14930_  sg13g2_nand3_1  at (683.5, 990.4)   98 fF  1.074 ns
   place21996 sg13g2_buf_8  at (462.2, 729.5)
   _19157_  sg13g2_nand3_1  at (296.6, 635.0)   87 fF  0.992 ns
   place17358 sg13g2_buf_8  at (376.3, 971.5)

The buffers came from timing-driven global placement, and the hook that
moves them into the update file's fence had put each one at the middle of
the cells on its nets, which for a buffer with seven loads is next to the
loads. The hook now puts a buffer beside its driver when that is a logic cell
or a flop (1,117 of the update file's 1,836), and only a buffer driven by a
buffer at the middle of its nets.

The core reset was a chain of nine buffers built by ``repair_design``, eight
of them buf_1, with slews up to 1.1 ns. ``flow/reset_tree.tcl`` builds it
after global placement as an eight-way tree by location: 1,021 buf_4 at the
flops, 128 buf_8, 16 and 2 buf_16, and a root buf_16 beside the
synchronizer's output mux. On placement parasitics its worst arrival is
3.28 ns from the synchronizer's clock pin, with slews under 0.26 ns.

G11 ran FP5's flow with both changes on four threads.

======================= ============= =============================================
stage                   FP5           G11
======================= ============= =============================================
placement repair, WNS   -0.142 ns     +0.205 ns (343 and 41 failing endpoints)
global route, worst     +0.011 ns     -0.153 ns, a bank's ``w_valid`` path
drain select at GR      +0.011 ns     +0.233 ns (``entry_valid[6]``)
======================= ============= =============================================

G11's global route repaired setup to +0.059 ns, then the stage's hold
repair (216 buffers) and the legalization after it took a path of bank 7,
from ``w_valid`` through a 0.69 ns hold delay cell and a chain of three
buf_1, to -0.153 ns.

G12: setup once more after hold
-------------------------------

G12 ran the end of G11's global-route stage again with a hook after it. A
sizing pass alone reached +0.14 ns, and left a lane path whose xnor2_1
drives 48 fF at 0.55 ns (``lane_row[6]`` to ``l1_ray[81]``). A pass with
buffering after it added 16 buffers and resized 7 cells, and after
legalization and the incremental route read:

.. code-block:: text

   worst slack max 0.23
   worst slack min 0.05

Taking the rebuffer chains out (8 cells) after that pass cost more than it
gave (+0.10 ns), so the hook keeps them. ``flow/global_route_post.tcl``
runs the pass with buffering alone (e1c4af8); the full builds below show how
it does from the start.

The kit's full DRC deck on release 1.0
--------------------------------------

``signoff run signoff/enza_vox.toml --only drc`` with ``[decks] extra_rules
= true`` ran on FP6's GDS, the layout of release 1.0, beside the runs above:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5956 s
         deck: ran 862 KLayout rules
         note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
         note: density was not checked

No rule of the main or the extra deck has a marker, so nothing needed a fix.
The extra rules took 99 minutes on a loaded machine, in six parts side by
side, the longest of them 82 minutes on one core. Density stays unchecked,
since the block has no fill.
