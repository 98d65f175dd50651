Flow bring-up
=============

The floorplan, grid, pin, fence and scan scripts were first brought up on a
development netlist in the build folder. It had the block's port list, the
eight ``vox_sram_2p`` instances, the register bridge, the reset synchronizers
and about 25,000 cells of simple logic, so every hook met the objects it has
to find in the design. Six runs failed or gave a wrong database. Each fault
below is in the flow, not in that netlist, and each fix is in the scripts as
committed.

Grid: Metal5 straps across the rows
-----------------------------------

The first grid had Metal5 straps over the whole core next to the Metal1 rails
and TopMetal1 straps.

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 22.4600) - (560.1600, 41.8000) on Metal1 for nets: VSS, VDD
   ... 39 channels ...
   [ERROR PDN-0179] Unable to repair all channels.

Metal1 rails and Metal5 straps run the same way, so they never cross. The
rails reach TopMetal1 through via stacks, and a stack cannot pass a Metal5
strap of the other net. Moving the straps onto rails of their own net did not
help. The straps over the cell rows were dropped: the rails join TopMetal1
directly, and Metal5 straps stay only over the SRAMs, where they cross the
Metal4 supply pins. That also keeps Metal5 free for signals over the cell
rows. ``check_power_grid`` then found every shape of VDD and VSS connected.

Pins moved by the pin placer
----------------------------

``place_pin -placed_status`` left the pins movable, and the flow's
``place_pins`` in stage 3_2 moved them (clk went from x = 1,085.8 um to
962.3 um). The pins are now placed FIXED, and ``place_pins`` reports
``Number of I/O 0``.

Exceptions widened by the scan swap
-----------------------------------

``scan_replace`` creates new flop instances. Exceptions that named pins of the
old ones kept an empty ``-from`` or ``-to``, and ``write_sdc`` wrote them so:

.. code-block:: text

   set_max_delay -ignore_clock_latency\
       -from [get_clocks {clk}] 8.5100
   set_false_path -hold\
       -from [get_clocks {clk}]
   ...
   [ERROR STA-0562] get_clocks -to is not a known keyword or flag.

Until the next stage failed to read it, the timer held a maximum delay and a
hold false path on every path from clk. ``scan_replace.tcl`` now clears the
timer's constraints and reads the SDC again after the swap. The floorplan SDC
then holds the crossing exceptions on the new flops, and the early sign-off
run finds every exception matched.

Synchronizer search too wide
----------------------------

.. code-block:: text

   [ERROR FLW-0911] Synchronizer stage u_regs/g_layer\[0\].entry\[2\]$_DFF_PN0_ feeds no flop

The stitching script took any flop loaded straight from the other clock
domain for a synchronizer's first stage. The threshold entries load the
bridge's held write data directly, which is the qualified crossing. A first
stage must now also drive exactly one D pin. The design has four: the request
and acknowledge synchronizers and the two reset synchronizers.

Supply pins after global placement
----------------------------------

The flow's own check found 7,058 unconnected supply pins on the port buffers
and the placer's timing buffers, since the flow runs ``global_connect`` only
in its final stage. ``global_connect`` now follows global placement and
detailed placement.

Update file buffers outside the fence
-------------------------------------

The check found 1,465 cells named ``u_update_file/place*`` outside the fence
group: buffers that timing-driven global placement adds on the update file's
nets. ``fence_buffers.tcl`` now moves each of them to its nets and adds it to
the group after global placement (see P4).

Results
-------

========================================== =========== ==========
item                                       before      after
========================================== =========== ==========
grid (PDN-0179)                            fails       builds
clk pin after stage 3_2 (um)               962.3       1,085.8
exceptions in 2_floorplan.sdc              unreadable  20, all matched
unconnected supply pins at 3_3             7,058       0
update file cells outside the group        1,465       0
========================================== =========== ==========
