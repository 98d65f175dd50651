E1: ECO trial on R2
===================

E1 tries the ECO stage (``make eco``, ``flow/eco_extract.tcl`` and
``flow/eco.tcl``) on R2's routed database before the full pass needs it. R2
carries the older netlist of P11, so its figures show what the ECO can do, not
where the design stands.

Extraction against global routing
---------------------------------

The first reading on extracted parasitics was far worse than global routing
had promised. R2's worst path, inside the update file, read -2.40 ns on
global-route parasitics (G3) and -4.85 ns extracted. Its nets carry much more
capacitance once routed:

.. code-block:: text

     2  243.8416    1.2641    1.1849    4.2849 v u_update_file/entry_bank[33]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     8  305.7134    1.5804    1.4243    5.7092 v u_update_file/fanout35050/X (sg13g2_buf_1)
     ...
                                      -5.8559   slack (VIOLATED)

(sign-off's slow corner, which takes the extracted capacitance times 1.12).
The same three drivers had 131, 169 and 141 fF on global-route parasitics.
Over all nets, the extracted capacitance at the slow corner against the
global-route estimate of the platform's wire model was:

=================== ======= ============== ===========
estimate (fF)       nets    median ratio   90th pct.
=================== ======= ============== ===========
1 to 10             20,017  0.59           0.99
10 to 30            6,788   0.88           1.32
30 to 100           3,806   1.19           1.70
100 to 1,000        539     1.48           1.84
update file, > 30   2,301   1.32           1.79
=================== ======= ============== ===========

(31,150 nets matched by name between the two SPEF files). The platform's
model is close on short nets and low by half on the long ones, which are the
ones that set the slack.

ECO
---

The first version sized only, then repaired hold, legalized and mirrored.
Mirroring flipped enough cells to send 54,317 nets back to the router, and
was taken out. The second version also runs ``repair_design`` and lets
``repair_timing`` buffer:

.. code-block:: text

   [INFO RSZ-0034] Found 161 slew violations.
   [INFO RSZ-0038] Inserted 58 buffers in 199 nets.
   [INFO RSZ-0094] Found 392 endpoints with setup violations.
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_update_file/_18433_/Y
       final | 0 | 678 | 0 | 0 | 0 | +0.1% | -3.356 | -795.1 | -55.1 | 71 | u_update_file/drain_valid\[1\]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 302 hold buffers.
   [INFO FLW-0942] Nets routed again after the ECO: 4624

On the read-back SPEF the setup repair could not buffer (over 1,000
``RSZ-0075`` warnings, cause not found), so it only sized, and setup went from
-4.85 to -3.36 ns (TNS -1,037 to -795 ns). The detailed route of the touched
nets started from 21,346 violations, since the resized and moved cells meet
wires that were left in place, and reached none after ten iterations. Its
antenna check then found 56 violations, and the trial was stopped there,
with the full pass waiting for the machine.

=============================== ============ ============
item                            R2           E1
=============================== ============ ============
worst setup slack (ns)          -4.85        -3.36
total negative slack (ns)       -1,037       -795
slew and load violations        161, 21      0
hold endpoints under 0.05 ns    293          0
cells resized, added            0            678, 360
nets routed again               n/a          4,624
=============================== ============ ============

The slack figures are OpenSTA's on the read-back SPEF at the slow corner
without sign-off's 1.12 factor. The ECO cannot reach closure on its own:
the wire model has to correlate with extraction before placement, and the
update file's long nets need buffering that the routed stage does not give.
