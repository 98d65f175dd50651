Enza-VOX integration
====================

Enza-VOX is one flat hard macro in IHP SG13G2. It holds its own clock trees,
eight scan chains, eight two-port SRAMs and a supply grid up to TopMetal1. The
chip places it as a fixed block, feeds its two rails from TopMetal2, brings it
two asynchronous clocks and two resets, and times its ports against the
Liberty models. What the ports do is given in the interface note (Enza-VOX
interface), and the budgets behind the port timing in the specification
(Enza-VOX specification, Timing budgets).

Release 1.3 is the current release. Its RTL differs from release 1.2's only
in the register bridge, whose request register is now also cleared by the
core reset's ``cfg_clk`` synchronizer, like its acknowledge synchronizer and
``cfg_ack`` (Enza-VOX specification, Clocks and resets). FP15 built it:
``make final NUM_CORES=12`` from a clean clone of 4ee7a16, then ``make
signoff SIGNOFF_FLAGS=--release NUM_CORES=12`` in the same clone at 59f91b4.
The flow stages were up to date for the second command, so it rebuilt only
the GDS merge and then wrote these views, compared them with flat timing, and
ran the release run of ``signoff`` and the project's own checks. That release
run failed only its record check, which found 19,586 excepted endpoints where
the record written from FP14 holds 19,584. With the record written again from
FP15, the release run of ``signoff``, run again on its own in the same clone
at e9c1ebf, gave SIGNOFF PASS (README, Release 1.3).

Every figure in this note names the run that gave it. The outline, pins and
supplies come from FP15's LEF and final DEF, the Liberty arcs, pin loads,
clock pin slews and model accuracy from its views (``make views-figures`` on
them, kept as ``runs/fp15_views_figures.txt``), the clock arrivals and scan
chains from its own checks and flow log, and power, IR drop, slack, shift
slack, DRC, LVS, electrical and clock checks from its ``signoff`` run. The
outline, pin places and straps are those of release 1.1 (FP11). The driver
table under Model accuracy was made on release 1.1's layout, with runs of
the compare on FP9's database and slow model and other driving cells. FP9's
final database is byte for byte the one of FP11, which built release 1.1.
Only the figures of release 1.0's models name FP6, whose views were written
the old way and read the block better than it is (Model accuracy).

Views
-----

``make views`` writes the hand-off views from the final routed database. They
are build products and are not kept in the repository, so the chip takes them
from a build of the commit it integrates. The figures of the views in this
note are those of FP15's. Release 1.3 has been built only once, so it has not
been shown that another build of its commit repeats FP15's databases.

======================== ==================================================================
view                     content
======================== ==================================================================
``enza_vox.gds``         layout with the SRAMs merged, filler cells in the rows, no metal fill
``enza_vox.lef``         outline, pins and obstructions (Metal1 to TopMetal1 over the whole die)
``enza_vox.v``           scan-inserted netlist, without filler and tap cells
``enza_vox.spef``        parasitics from the kit's nominal extraction rules
``enza_vox_slow.spef``   the same at 1.12 times the capacitance, sign-off's slow-corner factor
``enza_vox_fast.spef``   the same at 0.88 times the capacitance, sign-off's fast-corner factor
``enza_vox_func.sdc``    functional constraints as the block was timed
``enza_vox_shift.sdc``   scan shift constraints as the block was timed
``enza_vox_slow.lib``    timing model at the slow corner (1.08 V, 125 C), mode func
``enza_vox_typ.lib``     timing model at the typical corner (1.20 V, 25 C), mode func
``enza_vox_fast.lib``    timing model at the fast corner (1.32 V, -40 C), mode func
======================== ==================================================================

Each Liberty model is written in a session with only its own corner loaded,
so that the fast model does not take the slow clock-to-output, and is timed
on the SPEF of its corner (the nominal one at typical). The models are
written from the functional SDC with its driving cells and without its
output load, and their check arcs are then timed again with the SDC's 5% OCV
derates in force (Model accuracy). There is no model of the shift mode.

Outline
-------

The outline was fixed at the RTL freeze and sign-off holds the die area to it.
The values below are read from FP15's LEF and final DEF.

========================== =====================================================
item                       value
========================== =====================================================
die                        2,434.56 x 1,746.36 um (4.25 mm2), origin lower left
core                       2,414.40 x 1,723.68 um, from (10.08, 11.34)
grid                       sites of 0.48 um and rows of 3.78 um, 5,072 sites by
                           462 rows over the die; 456 rows in the core, 188 of
                           them whole (5,030 sites) and 268 cut by the SRAM
                           columns into pieces of 1,694 and 312 sites
LEF class                  ``BLOCK``
supply                     VDD and VSS only, 1.2 V nominal
========================== =====================================================

The eight SRAMs sit in two columns of facing pairs in the east part of the
core, and the logic fills the west region and the central band between the
pairs (Enza-VOX specification, Floorplan).

Pins
----

Signal pins are 0.20 x 0.72 um shapes at the die edge, on Metal3 on the west
and east edges and on Metal2 on the south and north edges. Within a group the
pins follow the order given, bit 0 first, from south to north on the vertical
edges and from west to east on the horizontal ones. Positions are pin centres
along the edge, read from FP15's LEF.

.. list-table::
   :header-rows: 1
   :widths: 44 8 9 22 8 7

   * - pins, in order
     - edge
     - layer
     - span (um)
     - pitch (um)
     - count
   * - ``det_data[0]`` to ``[27]``, ``det_valid``, ``det_ready``,
       ``det_data[28]`` to ``[55]``
     - west
     - Metal3
     - y 633.78 to 1,112.58
     - 8.40
     - 58
   * - ``vox_valid``, ``vox_ready``, ``vox_data[0]`` to ``[63]``
     - east
     - Metal3
     - y 736.68 to 1,009.68
     - 4.20
     - 66
   * - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_we``, ``cfg_ack``,
       ``cfg_addr``, ``cfg_wdata``, ``cfg_rdata``
     - south
     - Metal2
     - x 179.52 to 507.84
     - 4.32
     - 77
   * - ``geo_valid``, ``geo_ready``, ``geo_data[0]`` to ``[31]``
     - south
     - Metal2
     - x 512.16 to 654.72
     - 4.32
     - 34
   * - ``rst_n``
     - south
     - Metal2
     - x 1,207.68
     -
     - 1
   * - ``clk``
     - south
     - Metal2
     - x 1,217.28 (the middle)
     -
     - 1
   * - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[7]``,
       ``scan_out[0]`` to ``[7]``
     - north
     - Metal2
     - x 253.92 to 580.32
     - 19.20
     - 18

The register and geometry groups continue one another at the same pitch. Pin
sites come from the floorplan generator, which derives them from the fixed
outline and the SRAM size. They have moved between passes before (the south
register and geometry groups and the north scan group by one site between
two passes of release 1.0), so the chip must take the sites from the LEF of
the release it integrates.

FP15's LEF marks ``clk`` and ``cfg_clk`` as clock pins (``USE CLOCK``) and
the other 253 signal pins as ``USE SIGNAL``. Both clocks are clocks in the
Liberty models as well, which is what the chip's timing reads.

The SRAMs, whose pins are all on one long edge, are placed unmirrored (N)
in banks 0 to 3 and mirrored about the horizontal axis (FS) in banks 4 to 7
(FP15's final DEF): banks 0 and 1 face the upper channel, 2 to 5 the central
band and 6 and 7 the lower channel.

Supplies
--------

The block's grid has Metal1 rails under the rows, Metal5 straps across the
SRAMs' Metal4 supply bars, and TopMetal1 straps up the whole core. The
TopMetal1 straps are the supply pins. The SRAMs' periphery and array supplies
(``VDD!``, ``VDDARRAY!``) both join VDD inside the block, so the chip sees one
rail pair. The straps below are read from FP15's LEF.

========== ========== ============ ============ ====================== =======
rail       layer      width (um)   pitch (um)   first and last centre  count
========== ========== ============ ============ ====================== =======
VSS        TopMetal1  2.2          75.6         x 23.68 and 2,367.28   32
VDD        TopMetal1  2.2          75.6         x 27.88 and 2,371.48   32
========== ========== ============ ============ ====================== =======

Every VDD strap and 19 of the VSS straps run from y 11.12 to 1,735.24 um. The
other 13 VSS straps (the eleven westmost, up to x 779.68, and those at
x 1,611.28 and 1,686.88) reach 0.41 um further at each end, from y 10.71 to
1,735.65 um. Each VDD strap sits 4.2 um east of its VSS strap (2.0 um
spacing). TopMetal2 is free over the whole block and is left to the chip.
TopMetal1 is covered by the LEF's obstruction, so the chip cannot route on it
over the block.

The chip must feed the rails with a TopMetal2 grid whose straps cross every
TopMetal1 strap at intervals along its whole length, with TopVia2 cuts at each
crossing. A single connection at the end of a strap is not enough, because
the block's IR figure assumes the straps are held at the supply along their
length.

IR drop
~~~~~~~

Sign-off's static analysis feeds each rail over its 32 TopMetal1 pin shapes
and holds every point of them at the ideal supply, as a TopMetal2 grid over
the straps would. The figure therefore covers the block from the TopMetal1
straps down. The drop in the chip's own grid, in the TopVia2 cuts and along
each strap between two TopMetal2 crossings comes on top of it.

====================================== ================ ===================
item                                   value            source
====================================== ================ ===================
power, typical corner (1.20 V, 25 C)   66.6 mW          FP15, ``signoff`` power
worst static drop, either rail         1.75 mV (0.15%)  FP15, ``signoff`` ir
block limit on each rail               3% (36 mV)       specification
====================================== ================ ===================

The power figure takes its activity from the testbench's workload on the
final netlist at 117.5 MHz and leaves glitches out. At 1.2 V it is 55 mA on
each rail, or about 1.7 mA a strap. If the chip holds the same 3% from its
supply pads to the block's cells, about 34 mV of it is left for the chip's
grid. Current density in the block's grid was not judged.

Clocks
------

======== ========= ================ ================================================
clock    period    domain           relation
======== ========= ================ ================================================
clk      8.51 ns   everything but   core clock, 117.5 MHz
                   the register
                   bridge's request
                   side
cfg_clk  20 ns     register port    asynchronous to clk, 50 MHz
======== ========= ================ ================================================

The two clocks have no phase relation and the chip must declare them
asynchronous. The only crossing is the register bridge, where request and
acknowledge each pass a two-stage synchronizer and the address, data and
write-enable holders are qualified by them (Enza-VOX specification, Clocks
and resets). Each crossing path is bounded to one clk period. The bench runs
cfg_clk at 20 ns against clk at 8.51 ns, and no other ratio has been
simulated.

Port budgets are counted from the mean clock arrival at the block's registers,
not from the clock pin. The chip must therefore balance the clock at its own
registers that talk to the block against the block's insertion delay, which
is what the Liberty models give as the clock-tree path of each clock pin.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - item (ns, from the clock pin)
     - slow
     - fast
     - run
   * - clk, mean arrival at its 8,135 registers
     - 2.811
     - 1.242
     - FP15, ``make clock-skew``
   * - clk, earliest to latest register
     - 2.275 to 3.119
     - 0.996 to 1.440
     - FP15, ``make clock-skew``
   * - clk, its 166 port registers from the mean
     - -0.167 to +0.295
     - -0.089 to +0.188
     - FP15, ``make clock-skew``
   * - clk, SRAM clock pins
     - 2.450 to 3.015
     - 1.096 to 1.292
     - FP15, ``make clock-skew``
   * - clk, Liberty clock-tree path (min to max)
     - 1.959 to 2.911
     - 0.888 to 1.380
     - FP15 views
   * - cfg_clk, Liberty clock-tree path (min to max)
     - 0.391 to 0.404
     - 0.169 to 0.180
     - FP15 views

The arrivals are taken on the flow's extraction of the routed block at
sign-off's capacitance factor for each corner. The latest SRAM clock pins are
bank 4's, 0.204 ns after the mean at the slow corner, and the earliest is bank
1's ``A_CLK``, 0.361 ns before it. The mean insertion delay at the slow corner
was 2.61 ns after the clock tree (C5), 2.82 to 2.90 ns on the routed blocks of
release 1.0, 2.79 ns in FP11 (release 1.1), 2.90 ns in FP14 (release 1.2) and
2.81 ns in FP15, so a chip that balances against an early abstract must
expect it to move. The typical model's clock-tree path is 1.276 to 1.946 ns
(FP15 views). No register arrival was taken at the typical corner. The 78
clock gates (``sg13g2_slgcp_1`` in FP15's netlist, test enable from
``scan_en``) stop parts of the core tree when idle, and the SRAM clocks are
never gated.

The slew at the registers' clock pins is at most 79.1 ps at the typical
corner (FP15, ``signoff`` clocks, which counts the 8,200 register sinks).
The SRAMs' clock pins are not among those sinks. On the flow's extraction at
slow, one clock pin reads more than 0.150 ns, bank 1's SRAM ``A_CLK`` with
0.153 ns, and every other clock pin of a register or an SRAM reads less
(FP15, ``make clock-skew``). The pin is over the 150 ps that the block holds
its registers' clock pins to, but within the macro's own limit of 0.595 ns
(``signoff`` electrical). In release 1.2 (FP14) no such pin read more than
0.120 ns, and in release 1.1 (FP11) two SRAM clock pins of bank 3 read
0.161 ns.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own clock domain (Enza-VOX interface, Resets).
Each pin reaches only reset synchronizers, so its release need not be timed
to the clock by the chip. ``cfg_rst_n`` has one on ``cfg_clk``. ``rst_n`` has
one on clk and a second on ``cfg_clk``, which holds ``cfg_ack`` low through a
core reset. A release close to an edge moves the block's release
by one cycle of that clock. With ``test_mode`` high the synchronizers are
bypassed and the pins drive the flops directly.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - what it does alone
     - first transfer after release
   * - ``rst_n``
     - Drops every detection, update, voxel and geometry word in flight and
       both geometry sets, returns every register to its reset value, and
       lowers ``det_ready``, ``geo_ready`` and ``vox_valid`` at once. After
       release it clears all 512 words of every bank (512 cycles). The SRAM
       contents are never assumed.
     - ``det_ready`` and ``geo_ready`` rise after the clear and within 530
       clk cycles of the release. The geometry loader then expects word 1 of
       a packet, and detection beats before the first frame-start beat are
       discarded. The first frame-start beat waits for a committed packet.
       ``vox_valid`` stays low until a sweep emits a voxel. A register
       request in flight during the reset, or made during it, completes
       after the clear, and ``cfg_ack`` stays low until then.
   * - ``cfg_rst_n``
     - Holds ``cfg_ack`` low and abandons a request in progress. A write that
       the core side applies before it sees the request end, up to three clk
       cycles after ``cfg_rst_n`` falls, stands. Nothing else is touched, and
       the detection, geometry and voxel interfaces carry on.
     - The register port is released on the second rising edge of ``cfg_clk``
       after ``cfg_rst_n`` rises. With no request left at the core side, a
       ``cfg_req`` that is high at the third rising edge is taken there, and
       never earlier.

At power-on both resets are asserted together. The bench releases
``cfg_rst_n`` first and ``rst_n`` 17.9 ns later, and that is the power-on
order that was simulated. The core clock must run once ``rst_n`` is released,
or the bank clear never ends.

Port timing
-----------

The chip must meet the block's port budgets, which count from the mean clock
arrival at the block's registers. Every minimum delay is 0 ns. The block was
closed with an ``sg13g2_buf_4`` driving each input and 15 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 46 12 21 21

   * - ports (mode func)
     - clock
     - outside, inputs (ns)
     - outside, outputs (ns)
   * - ``det_valid``, ``det_data``, ``det_ready``
     - clk
     - 5.5
     - 5.5
   * - ``geo_valid``, ``geo_data``, ``geo_ready``
     - clk
     - 3.4
     - 3.4
   * - ``vox_ready``, ``vox_valid``, ``vox_data``
     - clk
     - 3.8
     - 3.8
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
       ``cfg_rdata``
     - cfg_clk
     - 10.0
     - 10.0
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[6:0]``,
       ``scan_out[6:0]``
     - clk
     - 4.255
     - 4.255
   * - ``cfg_rst_n``, ``scan_in[7]``, ``scan_out[7]``
     - cfg_clk
     - 10.0
     - 10.0

The Liberty models give the same ports as arcs from the clock pin. The table
holds the worst value of each group, read from every arc of FP15's
``enza_vox_slow.lib``, ``enza_vox_typ.lib`` and ``enza_vox_fast.lib``.
Clock-to-output is taken at 15 fF. A negative setup means the data may
arrive after the clock edge at the pin, because the block's registers are
clocked later than the pin. The resets' arcs hold only the block's own
delay and recovery check (Resets in the chip's constraints, below).

.. list-table::
   :header-rows: 1
   :widths: 34 21 15 15 15

   * - ports
     - arc (ns)
     - slow
     - typical
     - fast
   * - ``det_valid``, ``det_data``
     - setup, hold
     - -1.148, 1.902
     - -0.800, 1.247
     - -0.619, 0.889
   * - ``det_ready``
     - clock to output
     - 3.182 to 3.193
     - 2.040 to 2.048
     - 1.418 to 1.422
   * - ``geo_valid``, ``geo_data``
     - setup, hold
     - -0.778, 1.822
     - -0.591, 1.243
     - -0.485, 0.924
   * - ``geo_ready``
     - clock to output
     - 4.018 to 4.141
     - 2.503 to 2.588
     - 1.694 to 1.733
   * - ``vox_ready``
     - setup, hold
     - 0.808, 1.782
     - 0.403, 1.191
     - 0.127, 0.874
   * - ``vox_valid``, ``vox_data``
     - clock to output
     - 3.041 to 3.522
     - 1.953 to 2.229
     - 1.362 to 1.522
   * - ``cfg_req``
     - setup, hold
     - 1.660, -0.032
     - 1.011, -0.018
     - 0.669, -0.003
   * - ``cfg_we``, ``cfg_addr``, ``cfg_wdata[15:0]``
     - setup, hold
     - 0.310, -0.056
     - 0.184, -0.025
     - 0.103, -0.012
   * - ``cfg_ack``, ``cfg_rdata``
     - clock to output
     - 0.899 to 1.671
     - 0.564 to 0.980
     - 0.379 to 0.599
   * - ``rst_n``
     - bound (release)
     - 0.552
     - 0.332
     - 0.210
   * - ``cfg_rst_n``
     - bound (release)
     - 0.421
     - 0.252
     - 0.162

Notes on the models:

- Input pins load 0.042 pF or less at slow, except ``test_mode``
  (0.324 pF), ``clk`` (0.268 pF), ``rst_n`` (0.084 pF) and three bits of
  ``det_data`` (0.044 to 0.050 pF, bits 29, 36 and 38).
- ``cfg_wdata[31:16]``, ``geo_data[31:24]`` and ``det_data[54]`` are not
  read and have no arcs (Enza-VOX interface, Detection beat, Geometry packet
  and Register port).
- ``scan_en`` and ``test_mode`` have no arcs, because the functional SDC
  holds them at 0. The arcs on ``scan_in`` and ``scan_out`` belong to the
  functional mode and are not the shift timing.
- The check arcs carry the block's 5% OCV. The clock-to-output arcs and the
  clock tree latency are nominal and take the chip's own cell derate.

Resets in the chip's constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the block each reset pin reaches only reset synchronizers, and the
block bounds each such path to one period of the synchronizer's clock without
clock latency. For ``rst_n`` the clk bound of 8.51 ns is the tighter. A Liberty
check always counts from the clock pin, so the models give the resets' arcs
as the internal delay and recovery alone, and the chip must time the resets
with the same bound rather than as synchronous inputs:

.. code-block:: tcl

   set_max_delay 8.51 -ignore_clock_latency -to [get_pins u_enza_vox/rst_n]
   set_false_path -hold -to [get_pins u_enza_vox/rst_n]
   set_max_delay 20.0 -ignore_clock_latency -to [get_pins u_enza_vox/cfg_rst_n]
   set_false_path -hold -to [get_pins u_enza_vox/cfg_rst_n]

The instance name is the chip's own. ``make views-compare`` applies the
block's SDC, which carries the same bounds, to the model.

Model accuracy
~~~~~~~~~~~~~~

``make views-compare`` times each model in a wrapper against the flat block
at the same corner, with the block on the flow's extraction at sign-off's
capacitance factor and the SDC's driving cells on both sides. Both sides
count the port delays from the clock edge at the pin. It fails on any port
whose model slack is more than 20 ps better or 0.1 ns worse than the flat
slack. In FP15 it passed at every corner:

========== ================================ ================================
corner     most optimistic (model - flat)   most pessimistic
========== ================================ ================================
slow       +0.010 ns, ``scan_out[6]`` setup -0.009 ns, ``scan_out[6]`` hold
typical    +0.011 ns, ``scan_out[6]`` setup -0.010 ns, ``scan_out[6]`` hold
fast       +0.012 ns, ``scan_out[6]`` setup -0.011 ns, ``scan_out[6]`` hold
========== ================================ ================================

The 10 to 12 ps on ``scan_out[6]`` come from its long port net (FP15's slow
model gives the pin 0.2668 pF), which the clock-to-output table takes as a
lumped load. Release 1.0's models, written straight from ``write_timing_model``,
were up to 0.253 ns of setup and 0.237 ns of hold optimistic on the inputs at
slow and 2.825 ns on the ``rst_n`` bound (FP6), and the same check fails on
them (26 items at slow).
The causes, each corrected in the way the models are now written:

- ``write_timing_model`` sets the SDC's derates aside while it times the
  block, so its check arcs carry no OCV, and a chip's derates never reach a
  check arc. ``flow/model_checks.tcl`` times every check arc again in the
  same session with the derates in force and writes the result into the
  model.
- It subtracts the clock latency from the resets' bounds, which ignore it.
  The resets' arcs are now the internal delay and check alone.
- It counted the 15 fF output load twice in the clock-to-output tables. The
  model is written without ``set_load``.
- It counts the input driver's delay into every arc, while the chip's
  analysis adds its own. The driver stays in the session, so that the pin
  slews and the port nets are those of flat timing, and its delay into the
  pin's Liberty capacitance is taken off each arc.

The models are therefore exact for a chip that drives every input as the
block's SDC does, with an ``sg13g2_buf_4`` beside the pin. The clock pin's
slew shapes the block's first clock stage, which fixed arcs cannot follow.
The error with other drivers was measured on release 1.1's layout and not
again on releases 1.2 and 1.3. With FP9's database and slow model (the same
as FP11's) and another driver on both sides, the model read the block this
much better than flat timing (the larger of setup and hold):

================================= ===================
driver                            worst optimism, slow
================================= ===================
``sg13g2_buf_1`` on every input   0.218 ns
``sg13g2_buf_2`` on every input   0.093 ns
``sg13g2_buf_8`` on every input   0.045 ns
``sg13g2_buf_16`` on every input  0.050 ns
``sg13g2_buf_16`` on the clocks   0.050 ns
``sg13g2_buf_1`` on data inputs   0.086 ns
================================= ===================

A chip that drives the pins otherwise must change ``set_driving_cell`` in
``flow/enza_vox.sdc`` and write the views again, or time the block flat from
``enza_vox.v`` and the SPEF of each corner, as sign-off does. The clock pin
slews that the models assume are, at FP15's pins in flat timing:

=========== ====================== ====================== ======================
pin         slow (rise, fall)      typical                fast
=========== ====================== ====================== ======================
``clk``     0.432, 0.357 ns        0.250, 0.192 ns        0.136, 0.107 ns
``cfg_clk`` 0.082, 0.068 ns        0.051, 0.041 ns        0.033, 0.027 ns
=========== ====================== ====================== ======================

Scan
----

The chains are stitched by location after global placement, so they exist
only in the netlist and layout, and the RTL ties ``scan_out`` low. Each chain
stays in one clock domain and needs no lockup latch. No chain inverts its
data between ``scan_in[k]`` and ``scan_out[k]``.

============ ========= ====================== ===========================
chain        clock     flops                  run
============ ========= ====================== ===========================
0 to 5       clk       1,162 each             FP15, global placement log
6            clk       1,163                  FP15, global placement log
7            cfg_clk   65                     FP15, global placement log
all          both      8,200                  FP15, global placement log
============ ========= ====================== ===========================

The lengths are those that the stitching reported in FP15's global placement.
Chain 7 has two flops more than in releases 1.0 and 1.1 (63 in FP11). They
are the two stages of the core reset's synchronizer on ``cfg_clk``. The
project's scan shift check found the same lengths and 8,200 scan flops in
FP15's final netlist.

Shift runs with ``scan_en`` and ``test_mode`` high and both clocks at 40 ns
(25 MHz), so a full load takes 1,163 edges, or 46.5 us. The tester holds
``rst_n`` and ``cfg_rst_n`` high and steady through shift, since
``test_mode`` routes them to the flops directly. The phase between the two
clocks is free. In the shift SDC every port has 10 ns outside the block, in
and out, against its chain's clock. In FP15 shift met setup at every corner
with +23.84 ns at worst (slow), recovery with +23.58 ns at worst (slow) and
hold with +0.050 ns at worst (fast), as ``signoff`` slack reads them. A
simulation of FP15's final netlist moved a pattern through each chain in
exactly its length (``make scan-shift``).

In functional use the chip ties ``scan_en`` and ``test_mode`` low. ``scan_in``
may be tied either way, and ``scan_out`` carries no information.

SRAMs
-----

Each bank's ``RM_IHPSG13_2P_512x32_c2_bm_bist`` is wrapped in ``vox_sram_2p``
with port A reading and port B writing, both on clk. Every pin that the
function does not use is tied inside the block, and none reaches a block pin.

======================================= ============= ==================================
macro pins                              tied to       reason
======================================= ============= ==================================
``A_BIST_*``, ``B_BIST_*``              0             BIST mux off, function pins in use
``A_DLY``, ``B_DLY``                    1             as the macro's datasheet asks
``A_WEN``, ``A_DIN``, ``A_BM``          0             port A never writes
``B_REN``                               0             port B never reads
``B_BM``                                all ones      every bit of a word is written
======================================= ============= ==================================

The chip therefore has no test access to the memories. Scan reaches the
flops that feed each SRAM and the capture flops at its ``A_DOUT`` pins, but
not the array. The SRAM model
ignores the delay pins, and sign-off does not judge them. LVS reads the SRAM
as the kit's black box.

Fill, density and antennas
--------------------------

The block's rows hold filler cells, but its GDS has no metal, active or poly
fill, on any layer. The kit's density rules were not checked on the block
(sign-off notes this with its DRC result). Fill over the block's area and the
density check are left to the chip, which must run them on the merged GDS
against the block's own shapes.

The LEF carries no antenna data. The chip's router cannot see the gate area
behind the block's inputs or the diffusion of its outputs, so the chip's
antenna check must run on the merged GDS. Every switching port has its own
buffer inside the block (FP15, ``signoff`` electrical).

Open items and limitations
--------------------------

FP15's release run of ``signoff`` read setup +0.264 ns at the slow corner,
hold +0.050 ns at worst (fast) and a clock pin slew of 79.1 ps at worst at
the registers. It found no electrical miss, and DRC (the main rules of the
kit's deck), LVS, antennas and routing were clean, and its second run, on
the record renewed from FP15, gave SIGNOFF PASS. The run of the kit's full
DRC deck beside it, with the main and the extra rules, passed (FP15,
``signoff`` drc). ``signoff/pending`` is empty. What the chip must still
allow for:

- The models are exact only for an ``sg13g2_buf_4`` driving each input. On
  release 1.1's layout they read the block up to 0.218 ns better with
  ``sg13g2_buf_1`` drivers (FP9, Model accuracy), and this was not measured
  again on releases 1.2 and 1.3.
- Release 1.0's Liberty models read the inputs up to 0.25 ns of setup and
  0.24 ns of hold optimistic at the slow corner against flat timing, and the
  resets' bound optimistic too (Model accuracy). A chip that integrated
  release 1.0 must take release 1.3's views.
- The block's setup margin at the slow corner is 0.264 ns, on the update
  file's path from ``entry_bank[75]`` to ``drain_valid[1]``, between
  registers inside the block (FP15, ``signoff`` slack). The lanes' key
  registers reach the update file's entries with +0.520 ns (FP15, ``make
  requirement9``).
- Bank 1's SRAM ``A_CLK`` is the one clock pin over 150 ps of slew at the
  slow corner on the flow's extraction (FP15, Clocks).

Limitations that no open item covers:

- There is no memory test access (see SRAMs).
- Scan covers shift only. No capture mode is constrained, and no test
  patterns or fault coverage exist.
- The Liberty models cover mode func only, at the slow, typical and fast
  corners (release 1.0 had slow and fast only).
- Equivalence of the final netlist was proven with ``scan_en`` at 0 only,
  and ten compare points of the sweep's drop sum rest on 20,000 random
  cycles.
- The power figure leaves glitches out, and current density was not
  judged.
- The kit's density rules were never run on the block.
