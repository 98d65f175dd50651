P4 and P5: timing-driven placement with the fence
=================================================

P4 went back to timing-driven global placement. The buffers it adds on the
update file's nets (4,115 in P4, 1,840 in P5) join no group, and the fence had
held them outside. ``fence_buffers.tcl`` now moves each of them to the middle
of the cells on its nets and adds it to the group, after global placement and
before the fence is released. Legalization moved cells 2.8 um on average
(119 um at most in P4, 62 um in P5) and added 4% of wire length.

P5 is the same flow on the next RTL, which had a smaller update file
(12,812 cells against 18,338 in P1) and shorter search paths. P6 repeats it
on the RTL after that, from a clean build folder.

Synthesis (P5)
--------------

============================== ========== =============
item                           cells      area (um2)
============================== ========== =============
all instances                  64,979     2,097,179
SRAMs                          8          1,205,317
synthesis buffers (removed)    5,636      53,891
logic cells                    59,317     837,971
of which flops                 7,634      374,000
of which clock gates           76         2,340
============================== ========== =============

Floorplan (P5)
--------------

================================ ============== ===========
item                             plan           P5
================================ ============== ===========
core (um)                        2,150 x 1,540  2,373 x 1,693
aspect                           1.4            1.40
utilization at the floorplan     54%            54.0%
west region (um)                 550            771
central band (um)                about 300      514
pair channels, spine (um)        150, 150       150, 150
update file fence                at most 15%    7.2%
================================ ============== ===========

After legalization the cells fill the regions as follows (cell area over the
region's area, the halos left out):

=================== ============== =========
region              size (um)      density
=================== ============== =========
west region         772 x 1,693    39.0%
update file fence   501 x 575      55.6%
upper pair channel  1,581 x 110    32.1%
lower pair channel  1,581 x 110    41.4%
central band        1,581 x 474    48.7%
=================== ============== =========

The update file's 794 flops as placed span 7.5% of the core. The 200 read
capture flops sit 24 to 47 um from their ``A_DOUT`` pins (28 um on average,
just past the 20 um halo), and the eight scan
chains hold all 7,618 scan flops (seven of 1,079 or 1,080 on clk, one of 63 on
cfg_clk). Global placement reported a weighted routing congestion of 1.11.

Timing
------

.. code-block:: text

   start unit                   end unit                     endpoints  worst ns   total ns
   gen_bank[5].u_bank           u_update_file                       20    -1.488     -17.14
   gen_lane[0].u_lane           u_update_file                      120    -0.993     -56.61
   u_det_intake                 gen_lane[0].u_lane                  10    -0.672      -1.52
   gen_lane[1].u_lane           u_update_file                       12    -0.593      -5.20
   u_sweep                      u_sweep                              3    -0.211      -0.31
   gen_lane[1].u_lane           gen_lane[1].u_lane                   1    -0.192      -0.19
   u_det_intake                 gen_lane[1].u_lane                   3    -0.156      -0.29
   gen_lane[0].u_lane           gen_lane[0].u_lane                   1    -0.012      -0.01

   worst slack max -1.49
   tns max -81.27
   worst slack min -0.50
   cells 71843, cell area 1046905 um2, macros 1205201 um2, utilization 56.1%

The trial's target is -0.43 ns. Four groups miss it:

- ``gen_bank[5].u_bank.credit_return`` to ``u_update_file/drain_valid[1]``
  (-1.49 ns). The credit return crosses the die from the east column to the
  fence, 1.8 ns of wire and buffer, and then passes 33 cells of the drain
  selection in the update file.
- ``gen_lane[0].u_lane/out_key[14]`` to ``u_update_file/entry_valid[7]``
  (-0.99 ns). Each key bit fans out to every entry's comparator through three
  levels of buffers (2.2 ns), and the comparator's NOR4 has a 1.7 ns slew.
- ``u_det_intake.lane_col[3]`` to ``gen_lane[0].u_lane/l1_ray[51]``
  (-0.67 ns), the column fanning out to the ray products.
- ``gen_lane[1].u_lane/out_key[0]`` to ``u_update_file/entry_older[86]``
  (-0.59 ns), the same fan-out into the age order.

The flow has not repaired setup yet (the stock flow repairs after the clock
tree), so cell sizes are still as synthesized. The worst hold path,
``gen_bank[2].u_bank.w_data[17]`` into the SRAM (-0.50 ns against the macro's
0.82 ns hold time), is the SRAM input hold that the plan meets with delay
cells after the tree.

A trial of the clock-tree stage on P5 checked the hooks for it. The tree was
built with clusters of 8, ``post_cts.tcl`` read the SDC again with
``clock_tree_built`` set, and repair started from a worst slack of -1.78 ns
with propagated clocks. It stood at -0.13 ns after 700 iterations, when the
run was stopped; the stage was not completed and no hold repair was reached.

========================================== ========= =========
item                                       P4        P5
========================================== ========= =========
worst setup slack (ns)                     -4.56     -1.49
total negative slack (ns)                  -2,427    -81
worst hold slack (ns)                      -0.46     -0.50
placed cells                               84,584    71,843
placed cell area (um2)                     1,182,096 1,046,905
utilization at placement                   56.4%     56.1%
global placement                           5 min 21  5 min 27
========================================== ========= =========

Run times of P5 from a clean build folder, eight threads: synthesis 1 min 22,
floorplan 19 s, global placement 5 min 27, resizing 28 s, legalization 50 s.
``make ci-flow`` on the RTL just before took 9 min 27 s in all, with its
checks and the early sign-off run.
