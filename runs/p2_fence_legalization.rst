P2 and P3: the fence in legalization
====================================

P2 repeated P1 on an updated RTL with a larger fence for the update file
(10.1% of the core instead of 8.4%, sized for the update file as scan cells at
50% density) and with the SRAM read capture flops set at their ``A_DOUT``
pins. The hole in the middle of the fence stayed, and timing got worse:

.. code-block:: text

   Placement Analysis
   total displacement    2216779.9 u
   average displacement       26.2 u
   max displacement         1182.7 u
   original HPWL         4505534.5 u
   legalized HPWL        6517452.1 u
   delta HPWL                   45 %

   worst slack max -14.47
   tns max -9564.94

Diagnosis
---------

A density map of the fence in 26 um bins showed the update file at about 55%
everywhere after global placement and after ``repair_design``, and, after
legalization, at 95 to 100% along the fence's edges with an empty diamond in
the middle. The legalizer places the cells of a group against the edges of
its region first and works inward, so it moved the update file's cells away
from the places that global placement had given them. Legalizing the same
database with the group and region removed took 3 s instead of 5 min, moved
cells 2.7 um on average (85 um at most) and added 4% of wire length.

Fix
---

``fence_release.tcl`` removes the region and group before legalization. The
fence still holds the update file through global placement, and the update
file's flops as placed stay within it.

P3 ran with the fence released and with global placement no longer
timing-driven, since timing-driven placement adds buffers that join no group,
and the fence kept 4,427 of them on update file nets outside it. Legalization
now behaved, but timing did not:

.. code-block:: text

   u_sweep                      u_sweep                            285    -5.849   -1490.84
   u_det_intake                 gen_lane[0].u_lane                  77    -5.157    -246.06
   u_cfg_bridge                 u_cfg_bridge                        32    -4.977    -116.84

Without timing-driven placement, ``repair_design`` built every high-fanout net
as a tree of ``sg13g2_buf_1`` cells, 0.6 to 0.9 ns a level under the kit's
fanout limit of 8, and paths that had passed in P1 failed by 4 to 6 ns. P4
goes back to timing-driven placement and moves the update file's buffers into
the fence after global placement (``fence_buffers.tcl``).

========================================== ========= ========= =========
item                                       P1        P2        P3
========================================== ========= ========= =========
fence, share of the core                   8.4%      10.1%     10.2%
fence in legalization                      yes       yes       released
timing-driven global placement             yes       yes       no
average legalization move (um)             19.9      26.2      3.0
largest legalization move (um)             1,160     1,183     126
wire length added by legalization          43%       45%       5%
legalization time                          6 min 52  5 min 7   1 min 23
worst setup slack (ns)                     -8.42     -14.47    -10.74
total negative slack (ns)                  -8,029    -9,565    -11,700
========================================== ========= ========= =========

The legalization times of P1 include about four minutes of the flow's
metrics, which later runs skip.
