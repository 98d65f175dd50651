P1: first synthesis and placement of the RTL
============================================

This run took the first RTL that compiled through synthesis, the floorplan and
placement. It sized the outline and showed where the timing stands.

Synthesis
---------

Slang read the RTL, and Yosys mapped it against the slow corner with the area
script of ABC (``ABC_AREA = 1``), keeping modules of 2,000 gate equivalents
and more as hierarchy. From ``synth_stat.txt``:

============================== ========== =============
item                           cells      area (um2)
============================== ========== =============
all instances                  70,283     2,167,861
SRAMs                          8          1,205,201
synthesis buffers (removed)    6,243      61,672
tie cells                      22         160
logic cells                    64,010     896,189
of which flops                 8,120      397,800
of which clock gates           76         2,340
============================== ========== =============

The plan counted on about 33,000 placed cells and 0.6 mm2 of cells. The logic
alone is 64,010 cells and 0.90 mm2, within the locked ceiling of 66,000 but
close to it. The largest units are the update file (18,338 cells, 0.21 mm2
with its buffers) and the two lanes (11,845 cells and 0.13 mm2 each). Before
placement the flow removes the synthesis buffers, gives every tied pin its
own tie cell (8,559 cells, mostly the reset pins of flops without a reset),
and swaps in scan flops (0.118 mm2 more).

Floorplan
---------

``floorplan.py`` sized the core for 54% at 1.4:1 from those figures. Since the
macro columns are fixed at 1,601 um, the extra area went to the west region
and the central band:

================================ ============== ===========
item                             plan           P1
================================ ============== ===========
core (um)                        2,150 x 1,540  2,399 x 1,712
aspect                           1.4            1.40
utilization at the floorplan     54%            54.0%
west region (um)                 550            798
central band (um)                about 300      533
pair channels, spine (um)        150, 150       150, 150
update file fence                at most 15%    8.4%
================================ ============== ===========

Placement
---------

Global placement took 4 min 32 s, legalization 6 min 52 s (most of it in the
flow's metrics), and the whole run from synthesis 14 min 49 s. Timing was read
with ``timing_by_unit.tcl`` at the slow corner, with ideal clocks, 5% derate,
0.25 ns uncertainty and placement parasitics, in mode func:

.. code-block:: text

   start unit                   end unit                     endpoints  worst ns   total ns
   gen_bank[3].u_bank           u_update_file                       40    -8.423    -252.46
   gen_lane[1].u_lane           u_update_file                     1150    -8.257   -7420.12
   u_update_file                u_update_file                       27    -7.595     -57.21
   gen_lane[0].u_lane           u_update_file                       38    -4.855    -141.86
   u_update_file                u_drain_router                      60    -2.378     -64.07
   u_update_file                u_sweep                             70    -1.393     -24.99
   u_det_intake                 gen_lane[0].u_lane                  35    -0.601     -13.27
   u_det_intake                 gen_lane[1].u_lane                  27    -0.556      -7.82
   gen_lane[0].u_lane           gen_lane[0].u_lane                   1    -0.514      -0.51
   u_sweep                      u_sweep                            266    -0.318     -46.26

   worst slack max -8.42
   tns max -8028.56
   worst slack min -0.45

The update file's search and merge sets the period. The worst lane path goes
from ``gen_lane[1].u_lane/out_key[19]`` to ``u_update_file/entry_key[497]``
through 31 cells, 16.1 ns at the slow corner, with a chain of NOR4 and NAND4
gates whose slews reach 2.6 ns. The worst bank path starts at
``gen_bank[3].u_bank.credit_return``, passes 45 cells of the drain selection
and ends at ``u_update_file/fire_bank[3]``. Both are logic depth, 31 and 45
cells in a row, and go back to the RTL. The paths outside the update file are
within 0.6 ns and are left to sizing.

Global placement reported a weighted routing congestion of 1.19 and could not
reach its routability target. A global route before the clock tree did not
finish within 25 minutes, with its clock nets unbuffered, and was stopped, so
there is no overflow figure for this run.

Legalization added 43% of wire length, and the layout picture showed the
update file packed against the edges of its fence with a diamond-shaped hole
in the middle (see P2 and P3).
