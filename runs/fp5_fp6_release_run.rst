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
