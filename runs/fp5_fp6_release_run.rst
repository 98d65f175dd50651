FP5 and FP6: the release run
============================

FP5 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
afb708f on eight threads: FP3's flow with the ECO's weak-driver step (R10)
and its setup margin of 0.12 ns. FP6 continues FP5's checkout with a second
ECO round on FP5's routed database, then the finishing stages, the views,
``signoff`` with the release bars and the project's checks.

How the runs were made
----------------------

- FP5's clone was taken at afb708f and started at 13:27 on eight threads.
  The flow reached the GDS at 16:13 (2 h 46 min), ``make views`` took four
  minutes, and ``signoff run --release`` 19 minutes. Its own checks were
  stopped once FP6 was ready to start, since FP6 runs them on its own
  database.
- While FP5's release run went on, ``signoff run ... --only
  bench,size,placement,routing,power,ir,slack,constrained,exceptions
  --record`` ran on FP5's final database from a second clone whose result
  folder was a link to FP5's, and wrote ``runs/signoff.csv`` (121f102).
- FP6 pulled 121f102 into FP5's checkout with ``git pull --ff-only``. The
  ECO scripts had changed in their names and parameters only for the first
  round (its database and SPEF names, the names of the cells it adds, and
  ``ECO_ESTIMATE_MARGIN``, 0.12 ns for that round as FP5 ran it), so the
  first round's database and SPEFs were given the current date by hand so
  that make would not run it again. ``make signoff SIGNOFF_FLAGS=--release``
  then ran the second round, the finishing stages, the views, ``signoff``
  and the checks.

Every stage up to the ECO gave FP3's figures to the last digit (global route
+0.011 ns, routed -0.396 ns and TNS -15.758 ns in the ECO's session), so the
flow repeats exactly at eight threads.

FP5
---

============================== ============== ============ =====================
stage                          worst setup    TNS          read by
============================== ============== ============ =====================
global route                   +0.011 ns      0            global route log
routed, before the ECO         -0.396 ns      -15.76 ns    the ECO's session
ECO, after sizing              -0.324 ns      n/a          the ECO's session
ECO, after buffering           -0.023 ns      -0.02 ns     the ECO's session
final, extracted at 1.12       -0.318 ns      -0.52 ns     ``signoff`` slack
============================== ============== ============ =====================

Global routing had no overflow, and detailed routing ended with no violation
after 59 minutes. The ECO resized 64 cells on extracted values, put a buf_8
after 19 weak drivers and swapped 15 for a larger size, added 29 buffers for
slew, load and fanout and 10 for setup with 11 cells resized on estimated
wires, and 16 for hold, and routed 1,618 nets again, clean after one round of
antenna repair.

Sign-off (release bars):

.. code-block:: text

   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.3183 ns, u_update_file/entry_bank[40]
         to u_update_file/drain_valid[1]; 4 of 16848 endpoints miss, by 0.5235 ns in all
   PASS  drc          3 of 3 items passed, 1122 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   FAIL  record       12 of 13 items passed
         fail listed: 4 figures are not in runs/signoff.csv (--record writes them):
         excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL enza_vox (not signed off): 28 passed; failed: slack, record;
   not applicable: frozen, rebuilt, levels, faults

Every other check passed, the electrical and clock checks among them (the
rows that FP3 failed on are gone). Hold met at +0.007 ns at worst (fast
corner). Power 67.5 mW, IR drop 2.0 mV (0.17%), 84,790 placed cells and
utilization 59.6%, all from ``signoff``. The record check failed only on the
four figures that the ``--record`` run above has since written.

The worst path, as ``signoff`` slack reports it, runs from
``entry_bank[40]`` through a buf_1 on 134 fF (0.64 ns), a buf_1 on 73 fF
(0.57 ns), a nand2_1 on 118 fF (0.90 ns), a nand3_1 on 41 fF (0.51 ns) and a
nand3_1 on 99 fF (1.11 ns) to ``drain_valid[1]``. The ECO had hardly touched
it: one nand2_1 moved by 2.4 um and one buffer on it went from buf_8 to
buf_16. Yet the ECO's session had read every path at -0.023 ns or better
after its buffering step.

Why the ECO's session was optimistic
------------------------------------

The buffering step sets the parasitics source to placement, and from then
on the resizer estimates wires from their Steiner trees. A session on FP5's
first-round database, with nothing changed, read -0.318 ns and TNS -0.524 ns
on its extracted SPEF (exactly what ``signoff`` read) and -0.087 ns and TNS
-0.121 ns after ``estimate_parasitics -placement``. The estimate reads this
loop 0.231 ns optimistic, so a repair that stops at +0.12 ns on estimated
wires leaves about -0.1 ns on extracted ones. The same error explains FP3
(-0.242 ns in the session, -0.338 ns at sign-off). The flow's extraction
itself agrees with ``signoff``: the gap is in the estimate, not in the
extraction.

The ECO therefore runs in two rounds (``make eco``): the second starts from
the first one's routed database with a fresh extraction, sizes and buffers
weak drivers on extracted values with 0.12 ns in hand, and keeps 0.35 ns
(0.12 ns and the measured 0.231 ns) in its buffering step. Cells that a
round adds are named after it, since the second round would otherwise meet
the first one's names (a first try of the second round stopped on that,
ODB-0440).

FP6
---

FP6 started at 16:37 in FP5's checkout at c249a73. The second ECO round
took 64 minutes, most of it in detailed routing (38 minutes) and two rounds
of antenna repair, the finishing stages seven minutes and the views four.

============================== ============== ============ =====================
stage                          worst setup    TNS          read by
============================== ============== ============ =====================
first round's result           -0.318 ns      -0.524 ns    the ECO's session
ECO, after buffering           +0.287 ns      0            the ECO's session
final, extracted at 1.12       +0.097 ns      0            ``signoff`` slack
============================== ============== ============ =====================

The second round sized 19 cells on extracted values, put a buf_8 after three
weak drivers (nand3_1 on ``_14831_``, ``_16198_`` and ``_18995_``, the last
two on FP5's worst path) and swapped two buf_8 for buf_16. Its buffering
step added 5 buffers for slew, load and fanout and 15 for setup with 28
cells resized, and 9 for hold, and 902 nets were routed again. Between its
session and sign-off the worst path lost 0.190 ns, against 0.295 ns in the
first round.

Sign-off with the release bars, as ``make signoff SIGNOFF_FLAGS=--release``
ran it:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  lvs          10 of 10 items passed, 1175 s
   PASS  drc          3 of 3 items passed, 1186 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   FAIL  record       16 of 17 items passed
         fail setup_slack_ns: 0.097329, recorded as -0.3183 (within 0.17)
   SIGNOFF FAIL enza_vox (not signed off): 29 passed; failed: record;
   not applicable: frozen, rebuilt, levels, faults

Every check of the block passed; the record check failed because
``runs/signoff.csv`` still held FP5's setup slack. ``signoff run ...
--record`` on FP6's final database (the subset of checks that writes the
figures) renewed it (60ed676), and ``signoff run signoff/enza_vox.toml
--release`` was run again in the same checkout on the same database after
pulling it.

FP6's figures from ``signoff``: setup +0.097 ns at the slow corner in mode
func (+1.809 ns typical, +2.149 ns fast), hold +0.046 ns at worst (fast
corner, both modes), shift setup +20.27 ns, worst clock pin slew 89.6 ps,
power 67.6 mW at the typical corner, IR drop 2.0 mV (0.17%), 72,080
synthesized and 84,828 placed cells, utilization 59.7%, no router or DRC
violation, and the mean clock insertion 2.895, 1.861 and 1.294 ns at slow,
typical and fast.

FP6's own checks
----------------

All passed (``make checks`` on FP6's final database, as ``make signoff``
ran them after the first release run):

- xcheck: no unknown on ``det_ready``, ``geo_ready``, ``vox_valid`` or
  ``cfg_ack`` after either reset.
- scan-shift: 8 chains (6 of 1,162 flops, 1,163 and 63), each shifting out
  after exactly its length.
- requirement9: 10 checks passed, printed below.
- utilization: 59.7% (standard cells 30.7%, SRAMs 29.0%), 84,828 placed
  cells.
- clock-skew: 8,135 registers on ``clk``, mean arrival 2.895 ns at slow
  and 1.294 ns at fast; the 166 port registers -0.147 to +0.221 ns from the
  mean at slow and -0.067 to +0.122 ns at fast; clock pin slew at most
  0.144 ns (slow) and 0.069 ns (fast).

Requirement 9 after routing, as ``make requirement9`` prints it:

.. code-block:: text

   pass: lanes L5 to update file entries        0.350 ns (56 to 808 flops, worst at u_update_file/entry_older[69]$_DFF_PN0_/D)
   pass: bank 0 W to its registers              0.878 ns (35 to 490 flops, worst at gen_bank[0].u_bank/queue_count[2]$_DFF_PN0_/D)
   pass: bank 1 W to its registers              0.373 ns (35 to 495 flops, worst at gen_bank[1].u_bank/b0_tag[4]$_DFFE_PN0P_/D)
   pass: bank 7 W to its registers              0.449 ns (35 to 494 flops, worst at gen_bank[7].u_bank/b0_delta[2]$_DFFE_PN0P_/D)
   pass: update file flops span 554.9 x 612.4 um at (272.2, 567.0), 8.2% of the core (at most 15%, 908 flops)
   requirement9: PASS 10 checks

(banks 2 to 6 at +0.538 ns and more are left out of the excerpt.) The lanes
reached the entries at +0.048 ns in FP3; in FP6 they stand at +0.350 ns,
about the second round's buffering margin of 0.35 ns. Which of the ECO's
changes moved them was not examined.

The release run
---------------

``signoff run signoff/enza_vox.toml --release`` in FP6's checkout at
60ed676, on FP6's final database, after the record was renewed:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 1241 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   PASS  lvs          10 of 10 items passed, 1246 s
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS enza_vox: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 30 checks that passed are lock, design, size, bench, structure,
crossings, equiv, placement, coverage, grid, antenna, parasitics,
electrical, macros, slack, corners, gatesim, mutants, constrained, clocks,
exceptions, sdc, power, routing, rtl, ir, drc, lvs, goals and record.

Views
-----

``make views`` in FP6 wrote every view and its check passed. ``make
views-compare``, run afterwards in the same checkout on four threads, found
the models optimistic against flat timing at the same corner, as in FP3: at
slow up to 0.253 ns of setup (``vox_ready``) and 0.237 ns of hold
(``scan_in``) on the inputs, and 2.825 ns on the bound of ``rst_n``; at fast
0.139 ns, 0.067 ns and 1.324 ns. The check fails its 20 ps tolerance at both
corners (26 and 21 items), as it did on FP3; it is not part of ``make
signoff``, and the integration notes (Model accuracy) say what the chip must
allow for.
