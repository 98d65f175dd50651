G10: routing tracks in the update file's fence
===============================================

R7's remaining setup misses and most of its slew misses are in the update
file, on nets that the router took far out of their way. The worst path
(``chosen[10]`` to ``fire_bank[9]``, -1.81 ns before the ECO) loses 1.67 ns
on a nand3_1 driving 151 fF and 2.18 ns on an xnor2_1 driving 223 fF. Both
drivers have no larger size. The xnor2_1 sits 234 um below its only load,
``place17674``, and its guide in G8 reads:

.. code-block:: text

   u_update_file/_13736_
   446400 979200 453600 986400 Metal4
   0 979200 453600 986400 Metal5        west to the core edge
   0 741600 7200 986400 Metal4          down the edge
   0 741600 468000 748800 Metal5        and back east
   460800 741600 468000 748800 Metal1

Global routing had no overflow, but it reached that by detours. The RUDY map
of P14 shows two dense areas inside the fence, where the select's nets cross
the whole file, while the cell density there is even. The stage's layer
adjustments (0.65 on Metal2, 0.5 on Metal3, set against Metal2 shorts in R1)
leave 5 of 15 Metal2 tracks and 8 of 17 Metal3 tracks in each gcell, which
is too few there.

Fix
---

``flow/global_route_layers.tcl`` now gives the fence 0.6 of Metal2 and 0.7 of
Metal3, and keeps the old figures outside it. Region adjustments only reduce
capacity, so the layer adjustments are set to the fence's figures and four
boxes around the fence take the rest down again. Rounding to whole tracks
leaves one Metal3 track fewer outside the fence than before.

G10 is the global route of C8 (P14's tree) with that script, on four
threads, in its own variant. Detours are counted by ``flow/guide_detours.py``
(``make grt-report``) as nets whose guides run over 1.5 times their half
perimeter plus 100 um.

============================================ ============ ============
item, slow corner at global routing          G8           G10
============================================ ============ ============
worst setup slack (ns)                       -1.47        +0.09
total negative slack (ns)                    -14.05       0
worst hold slack (ns)                        +0.01        +0.05
overflow                                     0            0
update file nets detoured                    282          70
their excess length (um)                     59,670       4,855
update file guides / half perimeter (um)     1,042,435 /  909,407 /
                                             786,829      772,284
all nets detoured                            456          214
Metal2, Metal3 resources (gcell edges)       273,470,     293,546,
                                             471,062      428,652
Metal2, Metal3 usage                         49.8%, 47.8% 51.1%, 50.3%
============================================ ============ ============

Timing is ``flow/timing_by_unit.tcl`` at the ``grt`` stage. G10 ran the
stage's sizing repair as before. Its worst setup slack is short of the
+0.2 ns aimed at before detailed routing, by 0.11 ns.

A clean run of the previous commit (DR-21's netlist, without this change)
read -1.28 ns and TNS -28.4 ns at global routing, with 206 update file nets
detoured (33,445 um). It was stopped there, and the full run was started
again with the change.

Not checked here: detailed routing of G10 and its ECO, which R8 and the full
run take further.
