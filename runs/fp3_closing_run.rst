FP3: the closing run
====================

FP3 is ``make signoff`` from a clean clone on eight threads, with every
change since FP2: the fitted wire model and margins (W1), the banks facing
their logic and the channel banks held under their macros (R6), the ray-word
copy region (P14), DR-21's clock gates for the geometry origin words, more
routing tracks in the update file's fence (G10), the ECO's slew and load
repair with a parasitics source and its clock pin buffers (R7), and a Liberty
model per corner on a SPEF at that corner's factor.

How the run was made
--------------------

- The clone was taken at 5166527 and started at 09:05. Three later commits
  were pulled into it with ``git pull --ff-only`` at 09:48 and 09:49, while
  it was in detailed routing. They change the ECO script, the views scripts,
  ``make grt-report``, the run records and ``make signoff``'s flags. None of
  them is read by a stage that had run by then, so every stage ran on the
  files of 4b21fcc.
- The first ``make signoff`` was then stopped at its top level, which left
  its ``make final`` running to the end. ``make signoff
  SIGNOFF_FLAGS=--release`` was started in the same checkout at 11:52. It
  found the flow up to date, wrote the views, ran ``signoff`` with the
  release bars and then the project's checks.
- ``runs/signoff.csv`` was renewed from FP3's final database by ``signoff
  run ... --only bench,size,placement,routing,power,ir,slack --record`` while
  the release run went on, and pulled into the checkout before the release
  run's record check (ced918e).

Flow
----

============================== ============== ============ =====================
stage                          worst setup    TNS          read by
============================== ============== ============ =====================
global route                   +0.01 ns       0            ``make grt-report``
routed, before the ECO         -0.396 ns      -15.76 ns    the ECO's session
ECO, after sizing              -0.324 ns      n/a          the ECO's session
ECO, after buffering           -0.242 ns      -0.40 ns     the ECO's session
final, extracted at 1.12       -0.338 ns      -1.46 ns     ``signoff`` slack
============================== ============== ============ =====================

Global routing had no overflow, and 56 of the update file's nets ran over
1.5 times their half perimeter plus 100 um (206 in a clean run of 83b83b5,
without G10's tracks, which was stopped in detailed routing, and 282 in G8). Detailed routing ended
with no violation after 54 minutes. The ECO resized 43 cells, added 29
buffers for slew and load, 30 for setup and 16 for hold, and routed 1,169
nets again. No clock pin was over 150 ps at the slow corner, so the ECO's
clock pin buffers were not used.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   19 of 27 items passed    (only 'nothing fails under the pending row')
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.33791 ns, u_update_file/gen_drain[0].chosen[9]
         to u_update_file/drain_valid[1]; 10 of 16848 endpoints miss, by 1.464 ns in all
   FAIL  clocks       16 of 18 items passed    (only 'nothing fails under the pending row')
   PASS  lvs          10 of 10 items passed, 1246 s
   PASS  drc          3 of 3 items passed, 1251 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
         note: density was not checked
   FAIL  record       12 of 13 items passed
         fail listed: 4 figures are not in runs/signoff.csv (--record writes them):
         excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL enza_vox (not signed off): 26 passed; failed: slack, clocks,
   electrical, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed: lock, design, size, bench, structure, crossings,
coverage, equiv, placement, antenna, gatesim, parasitics, corners, grid,
macros, mutants, power, constrained, exceptions, sdc, routing, ir, rtl, lvs,
drc and goals. Hold is met at every corner in both modes (+0.040 ns at
worst). The electrical and clock checks fail only on their pending rows,
under which nothing fails any more. The record check lacks four figures that
the partial record run does not write.

The only real miss is setup, on the update file's drain-select loop. Its
worst path loses 1.09 ns on a nand3_1 driving 97 fF, 0.62 ns on a nor2_2
driving 117 fF, and 0.58 ns on a buf_2 driving 236 fF. The first two have no
larger size, and the ECO's sizing and buffering left them (R9, R10).

Own checks
----------

All passed (``make checks`` on FP3's final database):

- xcheck: no unknown on ``det_ready``, ``geo_ready``, ``vox_valid`` or
  ``cfg_ack`` after either reset.
- scan-shift: 8 chains (6 of 1,162 flops, 1,163 and 63), each shifting out
  after exactly its length.
- requirement9: lanes L5 to the entries +0.048 ns, bank forwards +0.054 ns
  and more, the update file's flops over 8.2% of the core.
- utilization: 59.6% (cells 30.7%, SRAMs 29.0%), 84,793 placed cells.
- clock-skew: port registers -0.131 to +0.214 ns from the mean at slow,
  -0.058 to +0.132 ns at fast.

Requirement 9 after routing, as ``make requirement9`` prints it:

.. code-block:: text

   pass: lanes L5 to update file entries   0.048 ns (56 to 808 flops, worst at u_update_file/entry_older[43]/D)
   pass: bank 7 W to its registers         0.054 ns (35 to 494 flops, worst at gen_bank[7].u_bank/b0_delta[2]/D)
   pass: update file flops span 554.9 x 612.4 um at (272.2, 567.0), 8.2% of the core (at most 15%, 908 flops)
   requirement9: PASS 10 checks

Views
-----

``make views`` wrote every view and its check passed. ``make views-compare``
found both models optimistic against flat timing at the same corner on the
inputs (up to 0.25 ns of setup and 0.23 ns of hold at slow), and on the
resets' bound. The integration notes (Model accuracy) give the figures and
what the chip must do about them.

R8 and R9
---------

- R8 routed G10 in its own variant on five threads. Its first pass ended
  with 29,190 violations (R7: 24,350) and its fourth with 247. It was
  stopped in its antenna rounds once FP3, which had started later on eight
  threads, had reached its ECO.
- R9 ran the ECO a second time on FP3's final database, on four threads.
  Sizing reached -0.284 ns and buffering -0.283 ns (five buffers) in its
  session, and the resizer reported that it could not repair the rest. It
  was stopped in its detailed routing, so its figures were not extracted.
  Another round of the same moves does not close the loop.

R10 and FP4
-----------

- R10 ran the ECO with its weak-driver step (d0f99ff) on FP3's final
  database, on four threads. In its session setup read +0.018 ns with TNS 0
  after buffering. Its detailed routing finished and wrote its database,
  but the machine was shut down before its extracted timing was read, and
  the database was lost with it.
- FP4 reran the ECO and the finishing stages in FP3's checkout at d0f99ff,
  from FP3's filled database, on twelve threads. Its session read +0.003 ns
  with TNS 0 after 16 weak-driver buffers and swaps. It was in the ECO's
  antenna rounds when the machine was shut down, and nothing of it was kept.
- Neither figure was read by sign-off. FP3 read its worst path 0.096 ns
  worse in ``signoff`` slack than in the ECO's session, so the ECO now keeps
  0.12 ns of setup in hand (``ECO_SETUP_MARGIN`` in ``flow/config.mk``), for
  the next closing run.
