P9 and P10: rebuffer chains left by setup repair
================================================

P9 is the flow of P8 from synthesis on the next RTL, with a faster update
file. Setup repair after detailed placement started at -0.49 ns and stopped
at -0.10 ns on a lane path, yet ``timing_by_unit.tcl`` read the legalized
database at -0.45 ns, past the trial's -0.43 ns:

.. code-block:: text

       0* |  0 |  0 |  0 | 0 |  0 | +0.0% | -0.487 | -199.6 | -22.2 | 107 | gen_lane\[0\].u_lane/l1_ray\[51\]$_DFF_PN0_/D
     198* |  1 | 29 | 52 | 0 | 26 | +0.0% | -0.099 | -197.2 |  -0.1 | 107 | gen_lane\[0\].u_lane/l1_ray\[51\]$_DFF_PN0_/D
    final |  1 | 30 | 52 | 0 | 26 | +0.0% | -0.099 | -197.2 |  -0.1 |   1 | gen_lane\[0\].u_lane/l1_ray\[51\]$_DFF_PN0_/D

   start unit                   end unit                     endpoints  worst ns   total ns
   u_det_intake                 gen_lane[0].u_lane                   3    -0.453      -0.59

The worst path runs from ``u_det_intake.lane_set`` through the geometry
select into the ray product, and then through 17 ``sg13g2_buf_1`` cells named
``rebuffer*`` in series, each with one load:

.. code-block:: text

     1  0.006  0.053  0.120  6.059 ^ gen_lane[0].u_lane/rebuffer34952/X (sg13g2_buf_1)
     1  0.006  0.051  0.119  6.178 ^ gen_lane[0].u_lane/rebuffer34951/X (sg13g2_buf_1)
     ...
     1  0.002  0.031  0.092  7.607 ^ gen_lane[0].u_lane/rebuffer34937/X (sg13g2_buf_1)

Repair had built the chain over 150 passes on a path that it could not close,
and legalization then spread the cells out, so the chain alone took 1.7 ns.
The clock tree stage on P9 met the same chain and started its repair at
-0.81 ns. That run was stopped.

``place_repair.tcl`` now finds every rebuffer cell that drives or is driven by
another one after the first repair, removes them with ``remove_buffers`` and
repairs once more without buffering (sizing, pin swaps and cloning). The list
is checked against the timer's names first, because ``remove_buffers`` with
an empty list strips every buffer in the design. P10 is P9's global placement
with this step:

.. code-block:: text

   [INFO FLW-0912] Rebuffer cells in chains: 41
   [INFO RSZ-0026] Removed 42 buffers.
   [INFO RSZ-0100] Repair move sequence: UnbufferMove SizeUpMove SwapPinsMove CloneMove
       0* |  0 |  0 | 52 | 0 |  0 | +0.0% | -0.415 | -198.3 | -19.1 |  98 | u_update_file/entry_older\[110\]$_DFF_PN0_/D
    final |  2 | 50 | 52 | 0 | 31 | +0.0% |  0.009 | -197.0 |   0.0 |   0 | u_update_file/entry_older\[110\]$_DFF_PN0_/D

   start unit                   end unit                     endpoints  worst ns   total ns
   u_update_file                u_update_file                        1    -0.002      -0.00

========================================== ========= =========
item                                       P9        P10
========================================== ========= =========
setup slack before repair (ns)             -0.49     -0.49
worst setup slack, legalized (ns)          -0.45     -0.00
total negative slack (ns)                  -0.59     -0.00
rebuffer cells left                        52        11
worst hold slack (ns)                      -0.39     -0.39
placed cells                               77,389    77,346
placed cell area (um2)                     1,106,797 1,106,693
detailed placement step                    2 min 22  2 min 21
========================================== ========= =========

Global placement of P9 reported a weighted routing congestion of 1.12 and
took 5 min 44. ``placement.png`` shows P10.

``make ci-flow`` was run with ``FLOW_VARIANT=ci`` beside the base runs, on
the RTL of the time, with the repair hooks in place. It stops after global
placement, so the repair is not part of it. Both ``check_flow`` runs were
clean, the early sign-off run passed (lock, constrained, exceptions, sdc),
and ``check_floorplan`` passed 55 of 55 with 8,018 scan flops in the eight
chains. It took 10 min 06 while a global route ran on the same machine.
