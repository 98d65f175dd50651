FP1 and FP2: the first full pass and sign-off run
=================================================

FP1 is ``make signoff`` from a clean clone of commit af38dc9 (the RTL with
DR-20), on eight threads: synthesis, the flow to detailed routing, the ECO
stage, finishing and GDS, the hand-off views, the whole ``signoff`` run and
the project's own checks. The ECO, view and sign-off scripts came in with the
commits up to ce7eba6, which touch no input of the stages before the ECO.
FP2 repeats ``make signoff`` after commit 53166e6 changed the ECO, on a copy
of FP1's build, so make started again at the ECO from FP1's routed
database.

Stages
------

================================ ============== ======================================
stage                            time           result
================================ ============== ======================================
synthesis                        1 min 23 s     71,700 cells (``signoff`` size: pass)
floorplan, macros, grid          15 s
global placement, scan stitch    7 min 30 s
repair and legalization          2 min 42 s     setup +0.004 ns (placement parasitics)
clock tree, setup and hold       2 min 52 s     setup +0.003 ns, 907 hold cells
global routing and repair        26 min 19 s    no overflow; setup -1.67 to -0.74 ns by
                                                498 resized cells; 902 hold cells;
                                                164 diodes
detailed routing                 42 min 11 s    22,288, 5,339, 4,587, 162, 2, 0
                                                violations; one antenna round
ECO (FP1)                        25 min         extracted setup -2.05 to -1.68 ns,
                                                139 resized, 63 hold cells,
                                                1,236 nets routed again, clean
finishing, GDS                   about 8 min    6_final.odb, 6_final.gds (120 MB)
views                            about 5 min    all eight views, own check passes
================================ ============== ======================================

Setup through the flow, as each stage's own repair reads it:

.. code-block:: text

   3_5_place_dp    0* | ... | -0.539 | -201.8 | ... | u_geometry.col_step\[46\]$_DFF_PN0_/
                final | ... |  0.004 | -197.0 | ... | gen_lane\[0\].u_lane/l1_ray\[53\]...
   4_1_cts      final | ... |  0.003 | -235.0 | ... | gen_lane\[0\].u_lane/l1_ray\[53\]...
   5_1_grt         0* | ... | -1.674 | -304.1 | ... | u_update_file/fire_bank\[15\]$_DFF_PN0_/D
                final | ... | -0.744 | -274.4 | ... | u_update_file/fire_bank\[15\]$_DFF_PN0_/D
   5_4_eco         0* | ... | -2.048 | -415.9 | ... | u_update_file/entry_older\[65\]$_DFF_PN0_/D
                final | ... | -1.676 | -384.8 | ... | u_update_file/fire_bank\[15\]$_DFF_PN0_/D

(The columns after WNS are the stage's TNS over all path groups.) DR-20
removed the lanes from the failing paths: they met setup after the tree and
at global routing. What is left is the update file, on long nets inside its
region, where extraction reads more capacitance than the global-route
estimate (E1).

Sign-off of FP1
---------------

.. code-block:: text

   FAIL  electrical   8 of 19 items passed, 334 s
           fail slew/func/slow_1p08V_125C: 47 pins over; worst gen_bank[2].u_bank/b0_word[5]$_DFF_PN0_/D 3.612 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout36821/X 366.3 fF (at most 300)
           fail slew/func/typ_1p20V_25C: 2 pins over; worst gen_bank[2].u_bank/u_sram/u_macro/A_REN 0.7751 ns (at most 0.476)
           fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_in[0], scan_in[3], ...
   FAIL  slack        38 of 39 items passed, 340 s
           fail setup/func/slow_1p08V_125C: -2.3718 ns (at least 0), u_drain_router.credit_return[7]$_DFF_PN0_/Q to u_update_file/fire_bank[15]$_DFF_PN0_/D; 315 of 16846 endpoints miss, by 106.5 ns in all
   FAIL  clocks       14 of 16 items passed, 545 s
           fail slew/func/typ_1p20V_25C: 236.72 ps (at most 150), u_geometry.gen_set[0].word_data[113]$_DFFE_PN0P_/CLK; 4 of 8198 pins over
   FAIL  exceptions   2 of 3 items passed, 545 s
           fail reasons: 6 of 28 exceptions have no reason ...
   PASS  lvs          10 of 10 items passed, 1220 s

The kit's DRC deck ran in nine parts of one thread each and found nothing
in any of them. It took 9,916 s, most of it in two parts of the maximal rule
set (about 126 and 160 minutes), and sign-off notes that density was not
checked. FP1's whole verdict:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9916 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for enza_vox: run once with --record, and commit it
   SIGNOFF FAIL enza_vox (not signed off): 24 passed; failed: slack, clocks, electrical, exceptions, record; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project's shared tree.
``runs/signoff.csv`` was then written from FP2's database.

Every other check that ran passed: design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
antenna, power, ir, corners, parasitics, constrained and sdc. Hold met in
both modes at every corner, after the shift SDC had taken the register
bridge's crossings out of hold (a sign-off timing run on R2's database had found 735 shift-mode hold misses, the worst of them on the register port's inputs and crossings).

FP2
---

FP2 answers the electrical, port and exception misses of FP1:
``repair_design`` with a fifth of margin for the slow corner's capacitance
factor, a buffer on each scan port that scan stitching had joined to a flop
(13 ports, placed through the database since ``insert_buffer`` crashed on
this hierarchical database), and a comment above every exception.

.. code-block:: text

   5_4_eco  final | +0.0% | 10 | 22 | 59 | 0                  (repair_design: 22 buffers in 59 nets)
            final | 0 | 135 | 0 | 0 | 0 | +0.0% | -1.676 | -384.8 | ... | u_update_file/fire_bank\[15\]$_DFF_PN0_/D
            [INFO FLW-0942] Nets routed again after the ECO: 1313

   FAIL  electrical   11 of 19 items passed, 468 s
           fail slew/func/slow_1p08V_125C: 25 pins over; worst gen_bank[2].u_bank/b0_word[5]$_DFF_PN0_/D 3.611 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout36827/X 337.7 fF (at most 300)
           fail slew/func/typ_1p20V_25C: 2 pins over; worst gen_bank[2].u_bank/u_sram/u_macro/A_MEN 0.6105 ns (at most 0.476)
   FAIL  slack        38 of 39 items passed, 471 s
           fail setup/func/slow_1p08V_125C: -2.2984 ns (at least 0), u_drain_router.credit_return[7]$_DFF_PN0_/Q to u_update_file/fire_bank[15]$_DFF_PN0_/D; 257 of 16846 endpoints miss, by 99.03 ns in all
   FAIL  clocks       14 of 16 items passed, 667 s
           fail slew/func/typ_1p20V_25C: 236.62 ps (at most 150), u_geometry.gen_set[0].word_data[113]$_DFFE_PN0P_/CLK; 4 of 8198 pins over
   PASS  exceptions   3 of 3 items passed, 672 s

============================================ ============ ============
item (sign-off unless noted)                 FP1          FP2
============================================ ============ ============
worst setup slack, slow (ns)                 -2.37        -2.30
setup endpoints missing                      315          257
total negative setup slack (ns)              -106.5       -99.0
worst hold slack                             met          met
slew misses at slow, typical                 47, 2        25, 2
load misses at slow                          1            1
unbuffered ports                             9            0
clock pins over 150 ps at typical            4            4
exceptions without a reason                  6            0
placed cells (``make utilization``)          not read     82,857
DRC (the kit's deck)                         clean        not finished
utilization (``make utilization``)           not read     59.3%
requirement 9, lanes to entries (own)        not read     -0.035 ns
update file span (own)                       not read     8.0%
port registers from the mean, slow (own)     not read     -0.22 to +0.16 ns
============================================ ============ ============

The slew misses left are on routed wires that the placement estimate of
``repair_design`` does not see (bank 2's B0 word bits and its SRAM enables),
and the setup misses need buffering on extracted parasitics, which the ECO
could not do (E1). The clock slews sit on one intermediate net of the
geometry set's gated tree. None of these is closed by the ECO as it stands;
the cause of the setup misses goes back to the wire model that every repair
before routing used.
