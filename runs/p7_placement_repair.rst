P7: setup repair in the placement stage
=======================================

Up to P6 the placement stage only buffered for slew and capacitance, and setup
was first repaired after the clock tree. Placed timing is judged with the
flow's own repair in, so ``flow/place_repair.tcl`` now runs after detailed
placement (``POST_DETAIL_PLACE_TCL``). It repairs setup with ideal clocks at
the slow corner, legalizes again and joins the new buffers to the supply nets.
Hold is left to the clock tree stage. ``make ci-flow`` stops at global
placement, so it does not run the repair and keeps its length.

P7 is the P6 netlist and global placement, with only the detailed placement
step run again (``do-3_5_place_dp``).

The platform sets ``MATCH_CELL_FOOTPRINT = 1``, and ``repair_timing_helper``
passes it on as ``-match_cell_footprint``. In this library nearly every drive
strength has its own width, so that flag leaves sizing with almost no choice.
The hook calls ``repair_timing`` with its flags written out instead:

.. code-block:: text

   [INFO RSZ-0094] Found 140 endpoints with setup violations.
       0* |  0 |  0 |  0 | 0 |  0 | +0.0% | -1.237 | -219.7 | -31.5 | 140 | u_update_file/fire_bank\[3\]$_DFF_PN0_/D
      50* |  0 | 22 | 21 | 0 | 12 | +0.0% | -0.376 | -208.1 | -15.5 | 140 | u_update_file/fire_bank\[5\]$_DFF_PN0_/D
    final |  5 | 99 | 82 | 0 | 51 | +0.1% |  0.001 | -197.0 |   0.0 |   0 | u_update_file/fire_bank\[3\]$_DFF_PN0_/D
   [INFO RSZ-0051] Resized 99 instances: 99 up, 0 up match, 0 down, 0 VT

The repair took 85 s. Legalization afterwards moved cells by 10.3 um at most,
and mirroring took back the 1% of wire length that it had added. The three
worst groups of P6 (credit return into the drain selection, table clear into
the window counter, lane key into the age order) were all repaired by sizing
and buffering, with 0.1% more area. What is left is 19 ps inside the update
file, from the re-legalization:

.. code-block:: text

   start unit                   end unit                     endpoints  worst ns   total ns
   u_update_file                u_update_file                        2    -0.019      -0.03

   -0.019  u_update_file/drain_valid[1]$_DFF_PN0_/Q -> u_update_file/fire_bank[3]$_DFF_PN0_/D

========================================== ========= =========
item                                       P6        P7
========================================== ========= =========
worst setup slack (ns)                     -1.24     -0.02
total negative slack (ns)                  -31.5     -0.03
failing endpoints                          140       2
worst hold slack (ns)                      -0.34     -0.34
placed cells                               75,788    75,865
placed cell area (um2)                     1,092,136 1,093,568
detailed placement step                    36 s      2 min 7
========================================== ========= =========

Global placement is that of P6, with a weighted routing congestion of 1.12.
The target of the trial (-0.43 ns) is met with 0.41 ns to spare. Hold is not
repaired at this stage, and the worst hold path is still the SRAM input of P6.
