V1 and V2: Liberty models that bound the block
==============================================

``make views-compare`` on FP6 found release 1.0's models optimistic against
flat timing of the same database at the same corner: at slow up to
0.253 ns of setup (``vox_ready``) and 0.237 ns of hold (``scan_in``) on the
inputs and 2.825 ns on the ``rst_n`` bound, at fast 0.139, 0.067 and
1.324 ns. V1 and V2 rewrote the models from FP6's final database, four
threads, one corner a session, until no port read better than flat timing
by more than 20 ps or worse by more than 0.1 ns.

Causes
------

- **OCV in the check arcs.** OpenSTA's ``write_timing_model`` sets the
  derates, port delays and loads aside while it times the block. Writing the
  slow model with the 5% derates and again with them at 1.0 gave
  byte-identical Liberty. Flat ``vox_ready`` setup at slow is derated on both
  sides (data 2.972 ns, capture clock at the pin 0.305 early against 0.337
  late), and a chip's ``-cell_delay`` derate never reaches a check arc.
- **The resets' bounds.** Flat timing bounds ``rst_n`` by ``max_delay
  8.510`` with the clock latency ignored (recovery 0.250, slack 3.693 ns);
  the model's arc was -2.338 ns, the latency subtracted as for a register
  check, so the wrapper's required time became 10.848 ns.
- **The output load twice.** ``set_load`` is set aside, but the reduced
  parasitics keep it: ``vox_valid``'s arc at 17 fF was 3.775 ns against
  3.726 ns flat.
- **The pin drive.** OpenSTA puts a driving cell's delay on the port net's
  wire arcs, so the model counted the driver into every arc, and a chip's
  analysis adds its own. Without a driving cell the clock pin was an ideal
  step instead (``delaybuf_95`` 0.235 ns after the pin against 0.250 ns
  flat behind a 0.424 ns slew).

Fix
---

V1 wrote a typical model beside slow and fast, dropped ``set_load`` from the
model SDC and added ``flow/model_checks.tcl``, which, in the model's own
session, times every check arc again from the path ends with the derates in
force (``data - target clock delay + margin`` for setup, the reverse for
hold, a bound's arc as data plus check) and writes the values into the
Liberty file; it stops on an arc or path it cannot match. With the derates
at 1.0 it reproduced the tool's own values exactly (``cfg_req`` 1.67415 and
-0.12072, ``rst_n`` -2.33775). V2 kept the SDC's driving cells in the
session, loaded each port net with exactly its Liberty capacitance and no RC,
and took the delay from the pin to its first load off each arc (the clock
pin's added back on check arcs, early for setup, late for hold).

Largest model less flat over each class of ports, ns (setup / hold,
positive where the model reads better):

============= ================= ================= ================= =================
corner        inputs            outputs           resets            run
============= ================= ================= ================= =================
slow          +0.253 / +0.237   +0.031 / +0.026   +2.825            FP6, old models
slow          +0.004 / +0.032   +0.047 / -0.031   +0.051            V1
slow          +0.000 / +0.000   +0.009 / +0.000   -0.000            V2
typical       +0.031 / +0.014   +0.024 / +0.009   +0.024            V1
typical       +0.000 / +0.000   +0.009 / +0.000   +0.000            V2
fast          +0.139 / +0.067   +0.000 / +0.046   +1.324            FP6, old models
fast          +0.031 / +0.006   +0.011 / +0.020   +0.010            V1
fast          +0.000 / +0.000   +0.007 / -0.000   -0.000            V2
============= ================= ================= ================= =================

The compare was changed to fail on a port more than 0.1 ns pessimistic as
well, on a missing model, on a port it cannot compare and when no port was
compared. On the old models it still fails:

.. code-block:: text

   worst optimism: setup 2.825 ns (rst_n), hold 0.237 ns (scan_in[0]), tolerance 0.020 ns
   FAIL det_data setup: optimistic by more than 0.020 ns on 55 of 55 bits
   FAIL scan_in hold: optimistic by more than 0.020 ns on 8 of 8 bits
   FAIL rst_n setup: optimistic by more than 0.020 ns on 1 of 1 bits
   views-compare slow: FAIL, 26 items

The old fast model was not run through the new compare; the old compare had
already failed it with 21 items. FP7, the first full build with these
scripts, passed at all three corners within 10 ps (``runs/fp7_fp8_rebuild.rst``).

What the models cannot follow
-----------------------------

The arcs are exact only for a chip that drives each input with the SDC's
``sg13g2_buf_4``. With FP6's database, V2's slow model and the same driver on
both sides, the worst optimism was 0.222 ns with ``sg13g2_buf_1`` on every
input, 0.092 ns with ``buf_2``, 0.040 ns with ``buf_8``, 0.043 ns with
``buf_16`` (also on the clocks alone) and 0.089 ns with ``buf_1`` on the data
inputs alone; ``buf_8`` on the clocks at fast passed. A sharper clock slew
makes the first clock stage about 0.077 ns faster, which fixed arcs cannot
follow. Arcs indexed by the pin's slew would; they were not tried. The
integration notes give the assumption and the pin slews it implies.
