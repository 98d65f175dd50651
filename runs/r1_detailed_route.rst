R1: first detailed route
========================

R1 routes G2 (the P10 netlist, C4's tree) in detail with the stock stage:
``detailed_route`` on eight threads, up to 64 iterations. Global routing had
no overflow, and setup on global-route parasitics was -1.19 ns. The run was
started to learn how the router converges on this floorplan, not as a
candidate for sign-off.

The first pass took 16 min and left 39,562 violations, nearly all on Metal2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 39562.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Cut Spacing          0     10      0      0      0      0      0      0      0
   Metal Spacing        0      0   9092      0    266      0     36      0      7
   Recheck            151      0   5835      0   3089      0    783      0    540
   Short                0    173  16489    120   2852      6     72      3     23
   Total wire length on LAYER Metal2 = 1593938 um.
   Total wire length on LAYER Metal3 = 1990047 um.
   Total wire length on LAYER Metal4 = 663825 um.
   Total wire length on LAYER Metal5 = 469896 um.

The second pass took 13 min 39 and ended with 21,488, still on Metal2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21488.
   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing     7580    124     35      0
   Short            12788    797    148      4

========================= ============= ===========
pass                      violations    time
========================= ============= ===========
0                         39,562        16 min 04
1                         21,488        13 min 39
========================= ============= ===========

Global routing had put 39% of Metal2's tracks to use against 16% of Metal4's
and 10% of Metal5's, at a flat adjustment of 0.3. The shorts and spacing
violations on Metal2 follow from that. G3 holds Metal2 and Metal3 back at
global routing (``global_route_layers.tcl``) to move the long nets up.

R1 was stopped after the second pass, at the start of the third. At 14 to
16 min a pass, with 21,488 violations left after two, it was not converging
fast enough to be worth finishing on this global route. No routed database,
DRC count or extracted timing exists from it.
