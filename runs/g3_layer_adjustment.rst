G3: global routing with Metal2 and Metal3 held back
===================================================

R1 showed that the detailed router cannot place the Metal2 demand that
global routing asked of it at a flat adjustment of 0.3. G3 routes C5 (the
P11 netlist) with ``global_route_layers.tcl`` as ``PRE_GLOBAL_ROUTE_TCL``:
0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5. The hook runs
only at global routing, so the placer keeps the flat setting. P11 was placed
with it.

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   Metal2     Vertical       816568        270331          66.89%
   Metal3     Horizontal     974021        464378          52.32%
   Metal4     Vertical       822801        658077          20.02%
   Metal5     Horizontal    1006037        827581          17.74%

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          270331        138177           51.11%             0 /  0 /  0
   Metal3          464378        229005           49.31%             0 /  0 /  0
   Metal4          658077        169008           25.68%             0 /  0 /  0
   Metal5          827581        154056           18.62%             0 /  0 /  0
   Total          2220367        690246           31.09%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 6602500 um

================================ ============ ============
item                             G2           G3
================================ ============ ============
Metal2 demand (gcell edges)      214,690      138,177
Metal3 demand                    267,082      229,005
Metal4 demand                    86,229       169,008
Metal5 demand                    63,805       154,056
wire length (um)                 6,066,165    6,602,500
extra iterations for overflow    4            about 30
global_route time                42 s         356 s
final overflow                   0            0
================================ ============ ============

Metal2 demand fell by 36%, and Metal4 and Metal5 took the long nets, for 9%
more wire. The router needed about 30 extra iterations to clear the overflow
that the tighter Metal2 left, so the setting sits near the edge of what this
floorplan can route. The two runs are on different netlists (P10 and P11) of
nearly the same size, so the comparison is of the layers, not of the design.

Antenna repair then took six rounds (265 violations to none, 168 jumpers and
244 diodes), each with an incremental route at the tight setting, so the
stage took 15 min 27 in all.

Timing on global-route parasitics (``make grt-report FLOW_VARIANT=r2``) is
much worse than after the tree:

.. code-block:: text

   start unit                   end unit                     endpoints  worst ns   total ns
   u_update_file                u_update_file                       23    -2.402     -22.60
   u_drain_router               u_update_file                       21    -2.061     -15.74
   u_det_intake                 gen_lane[0].u_lane                  34    -1.288     -22.26
   gen_bank[2].u_bank           gen_bank[2].u_bank                  45    -1.124     -29.06
   gen_lane[1].u_lane           u_update_file                      138    -1.049     -72.22

   worst slack max -2.40
   tns max -197.40
   worst slack min -0.35

The update file and drain router, which met setup after the tree, now fail
by 2.1 to 2.4 ns. Their nets are short and dense, and with Metal2 and Metal3
held back they detour. The setting fixes the cause of R1's Metal2 violations
at global routing but costs about 1.2 ns more than G2 did on these
parasitics. An intermediate setting, or the tight setting only outside the
update file's fence, has not been tried. G3 was not routed in detail.

================================ ============ ============
item                             G2           G3
================================ ============ ============
worst setup slack (ns)           -1.19        -2.40
total negative slack (ns)        -121.9       -197.4
worst hold slack (ns)            -0.24        -0.35
placed cell area (um2)           1,226,008    1,228,837
================================ ============ ============
