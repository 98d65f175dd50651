Enza-VOX specification
======================

Enza-VOX is the coincidence voxelizer of an airborne Geiger-mode lidar
processor. Two projection lanes map each detection to a voxel of a
512 x 512 x 64 grid, an update file merges hits on the same voxel, and eight
bank units count hits per voxel in a hash table held in eight two-port SRAMs.
After a programmed number of frames a sweep reads and clears the table and
emits every voxel whose count reaches the threshold of its height layer.

The block is one flat hard macro in IHP SG13G2, closed at 117.5 MHz at the
slow corner. What is seen at the ports and registers is specified in the
interface note (Enza-VOX interface), which this document does not repeat.
The source of both is the Enza-VOX requirements, and the architecture plan
fixes the names used here.

Data flow
---------

.. code-block:: text

   det_* -> intake D0 -> lane 0 L1..L5 -+-> update file U -> router R1,R2 -> bank 0..7 B0..B2 -> SRAM 0..7
                      -> lane 1 L1..L5 -+                                                           |
   geo_* -> geometry (active and shadow sets)                     sweep S0..S4 <- bank read ports <-+
   cfg_* -> bridge (cfg_clk | clk) -> registers, thresholds       sweep -> output FIFO -> vox_*

Every unit is one module under ``rtl/`` with the prefix ``vox_``.

============================ ==========================================================
module                       function
============================ ==========================================================
``enza_vox``                 top level, reset synchronizers, scan ports
``vox_det_intake``           two-entry skid buffer at the west pins, registered
                             ``det_ready``, frame-start handling and geometry swap
``vox_geometry``             twelve-word loader, active and shadow sets
``vox_lane`` (two)           ray, range product, origin, grid test, key, slot and bank
``vox_update_file``          ``UPDATE_ENTRIES`` entries in flops, two search ports,
                             four write ports, two drain ports, per-bank credits
``vox_drain_router``         carries up to two drained updates a cycle to the banks
``vox_bank`` (eight)         input queue, read, compare with forwarding, increment,
                             linear probe, write; sweep read and clear; clear after reset
``vox_sweep``                frame and window counters, sweep sequencer, threshold
                             compare, output FIFO
``vox_regs``                 register file and the 64-entry threshold table
``vox_cfg_bridge``           request/acknowledge crossing between ``cfg_clk`` and ``clk``
``vox_sram_2p``              wrapper of ``RM_IHPSG13_2P_512x32_c2_bm_bist``
``vox_clock_gate``           wrapper of ``sg13g2_slgcp_1``
``vox_sync``                 two-flop synchronizer
``vox_reset_sync``           reset synchronizer, bypassed by ``test_mode``
============================ ==========================================================

Pipeline
--------

Intake and lanes
~~~~~~~~~~~~~~~~

``det_data`` and ``det_valid`` go straight into flops, since the readout
aggregator leaves only 2.76 ns of the cycle (see Timing budgets). The skid
buffer has two entries, which covers the registered ``det_ready``. D0 also
tags each detection with the index of the geometry set that projects it, so a
frame swap never changes the geometry of a detection in flight.

The lanes have five stages:

===== ===================================================================
stage work
===== ===================================================================
L1    ray = boresight + col x col_step + row x row_step (28 bits signed)
L2    two partial products, range[6:0] x ray and range[13:7] x ray
L3    their sum, the 42-bit product
L4    floor to 8 fractional bits (arithmetic shift by 6), add the origin,
      grid test
L5    key and bank registered; out-of-grid points dropped and counted
===== ===================================================================

The ray is exact at 28 bits: the largest magnitude is
2^19 x (1 + 127 + 31) < 2^27. The product of a 14-bit range and the ray
needs 42 bits, so neither overflows and no saturation rule is needed.

D0 to L5 stall together on a registered flag from the update file, so a full
file never loses a detection (review finding DR-3). Because the stages hold
together, only the pair in L5 ever needs an entry in the cycle after the flag
is formed. The flag is therefore set for cycle n+1 when the entries free at the
start of cycle n, less the keys taken in cycle n, are fewer than two. The
plan's rule (free entries covering all twelve detections in D0 to L5) is also
safe, but it left about half the entries unused. The Murphi model of the
update file checks the rule used (Enza-VOX model checking).

Update file
~~~~~~~~~~~

The file holds ``UPDATE_ENTRIES`` entries of {valid, key, count}. In one cycle
each lane's key is compared with every valid entry and with the other lane's
key. A hit adds to the entry's count, a double hit adds two, and both lanes on
one new voxel allocate one entry with count two. Misses allocate free entries.
Counts are 10 bits and saturate at 1,023 (DR-9).

Up to two entries drain a cycle, oldest first, each only against a credit of
its bank. The two entries are chosen in one cycle from registered state and
leave in the next, so an entry can drain from the cycle after its allocation.
An entry that is chosen takes no more hits, and a key equal to its key
allocates a new entry. The file keeps a credit counter per bank, one per place in that
bank's input queue, debits up to two a cycle and gets one back when the bank
pops (DR-5). The queue has six places, which covers the six-cycle credit round trip (R1,
R2, the bank's return register and the router's return register), so one bank
can still take an update every cycle.
An entry that is hit in the cycle in which it drains keeps that hit; the rule
that the RTL follows is given in the model-checking note (Enza-VOX model
checking).

The search and merge is one cycle (requirements, item 9), because a hit on
the next beat must see the entry that this beat allocated.

Banks
~~~~~

Each bank owns one SRAM. Port A reads and port B writes, both on ``clk``.
A word is ``{valid, tag[11:0], offset[1:0], count[9:0]}`` in bits 24:0, with
bits 31:25 written as zero. The tag is ``key[23:12]``, and the home word is
the word address minus the offset, so ``key[11:0] = {bank, home} ^ tag``.

===== =========== ==========================================================
cycle stage       work
===== =========== ==========================================================
n     B0          request (word, tag, delta, probe offset) drives the read
                  port, which latches at edge n+1
n+1   B1          the SRAM reads; ``A_DOUT`` is captured at edge n+2 in
                  flops at the macro's pins
n+2   B2          compare, forward, increment; the write is loaded into the
                  W flops at edge n+3
n+3   W           the W flops drive the write port, which latches at edge n+4
===== =========== ==========================================================

Every SRAM input comes straight from a flop, so that the delay cells of DR-8
sit on short, fixed paths. The write therefore latches one edge later than in
the architecture plan, and a read misses three writes: those latched on its
own edge and on the two after it. They are held in the forward registers W2,
W1 and W and forwarded to B2 by address, the youngest matching one winning.
W is loaded from the previous cycle's B2 result, which is the one-cycle
forward of requirement 9 (DR-2, DR-17). A hit needs
the valid bit, an equal tag and a stored offset equal to the request's probe
offset, because neighbouring voxels along x share a tag (DR-1). Any other
occupied word sends the request back into B0 at the next word with offset
plus one, ahead of new requests. After the fourth word the update is dropped
and its count added to the probe-drop counter.

The SRAM model of the testbench returns random data for a read that meets a
write of the same word on the same edge, since the macro has no collision
logic. Only the forward can give the right count there.

Sweep
~~~~~

At the frame-start beat that completes the window, or on a forced sweep, the
intake stops and D0 to L5, the update file, R1, R2 and the banks drain
(DR-10). The sweep then reads and clears slots 0 to 4,095 in order, one per
cycle while the output FIFO has room for every read in flight. The read data
of each slot gives the key back from the tag, offset and word address, and the
voxel is emitted when its count is at least the threshold of its layer. The
window counter then advances and intake resumes.

Clocks and resets
-----------------

========== ========= ==========================================================
clock      period    domain
========== ========= ==========================================================
clk        8.51 ns   everything but the bridge's request side
cfg_clk    20 ns     bridge request side, its synchronizers and reset synchronizers
========== ========= ==========================================================

The clocks are asynchronous. The only crossing is the register bridge: request
and acknowledge pass through ``vox_sync`` (two flops), and the address,
write-enable, write-data and read-data holders are qualified by them. The
holders have no reset and load only while the handshake is idle, so a reset of
either domain never makes the other side sample changing data (DR-6). The
clk side starts an access on the synchronized request's rising edge, and the
request's low level cancels an access that is still waiting, so a
configuration reset during the core's table clear cannot leave the
acknowledge stuck high.

Both resets are asserted asynchronously and released through
``vox_reset_sync`` in their own domain. The core reset has a second
``vox_reset_sync`` on cfg_clk, which clears the bridge's request, its
acknowledge synchronizer and ``cfg_ack`` together with the configuration
reset. An acknowledge that is crossing when ``rst_n`` falls therefore never
reaches the port, and a request still high is taken again after the clear.
The cleared acknowledge synchronizer can move ``request_start`` between
cfg_clk edges, so the request is held in this reset too and is set, with the
holders loading on the same edge, at the first edge after the release (DR-23).
The holders and ``cfg_rdata`` keep no core reset, because their values are
never used before they are loaded again. A load of the holders as the reset
falls is replaced on the edge that sets the request, and ``cfg_rdata`` is
marked invalid by ``cfg_ack``, which the same reset clears, until it is
loaded again as ``cfg_ack`` rises. In scan (``test_mode`` = 1) the
synchronizers are bypassed so that the reset pins control the flops directly.
The core reset reaches its 8,165 flop pins through a tree of eight-way
clusters built by location after global placement (``flow/reset_tree.tcl``):
1,021 ``sg13g2_buf_4`` at the flops, 128 ``sg13g2_buf_8``, 18
``sg13g2_buf_16`` and a root ``sg13g2_buf_16`` beside the synchronizer's
output mux. In FP15 (release 1.3) every recovery check passed with at least +0.641 ns
at the slow corner, and that worst one is the ``rst_n`` pin's own bound to
the synchronizer.

Clock gates (``vox_clock_gate`` on ``sg13g2_slgcp_1``, test enable from
``scan_en``) stop the geometry sets, the threshold table, the lanes when idle
and the bank pipelines when idle. Each geometry set has two, one for its
origin words, which are placed at the lanes, and one for the words that stay
with the loader (DR-21). The SRAM clocks are never gated.

The trees as built in FP3, from the final database with extraction at
sign-off's factor for each corner:

- clk has one tree of eight levels of ``sg13g2_buf_16`` from the pin, with
  sink clusters of at most eight (the kit's fanout limit) and buffers at most
  100 um apart. The SRAMs have a tree of their own, and 99 delay buffers
  balance the branches against one another. The 78 clock gates each drive a tree of their
  own below them. In all there are 1,940 tree buffers and 659 dummy loads.
- The ECO gives a register a clock buffer of its own when its clock pin is
  over 150 ps at the slow corner. FP3 had none.

========================================= ============ ============ ============
clk at its 8,135 registers (ns)           slow         typical      fast
========================================= ============ ============ ============
mean insertion delay                      2.884        1.852        1.286
earliest to latest register               2.481-3.172  1.623-2.059  1.138-1.463
port registers from the mean              -0.13/+0.21  -0.08/+0.16  -0.06/+0.13
SRAM clock pins from the mean             -0.24/+0.42  -0.12/+0.27  -0.06/+0.19
worst clock pin slew (with the SRAMs)     0.144        0.089        0.069
========================================= ============ ============ ============

The figures are ``flow/clock_report.tcl`` at the route stage on FP3's final
database, one corner a session (``make clock-skew`` runs the slow and fast
corners, and the typical one was run with ``CHECK_CORNER=typ``). Bank 4's SRAM is clocked latest, 0.42 ns
after the mean at slow, and no path through it fails in FP3.

FP6, the release run, has the same trees: its two ECO rounds changed only
the data paths and gave no register a clock buffer. Its ``make
clock-skew`` reads a mean insertion of 2.895 ns at slow and 1.294 ns at fast,
the registers from 2.476 to 3.238 ns and from 1.137 to 1.489 ns, and bank 4's
SRAM 0.40 ns after the mean at slow.

Modes
~~~~~

============ ======================================================================
mode         settings
============ ======================================================================
``func``     clk 8.51 ns, cfg_clk 20 ns, ``scan_en`` = 0, ``test_mode`` = 0
``shift``    both clocks 40 ns, ``scan_en`` = 1, ``test_mode`` = 1, every port 10 ns
============ ======================================================================

Scan has eight chains: seven in the clk domain and one in the cfg_clk domain,
stitched by location after global placement. No chain ends on the first
stage of a synchronizer.

Timing budgets
--------------

All budgets are at the slow corner (1.08 V, 125 C) with 5% OCV derate. Port
delays are set against the mean clock arrival at the registers, so the clock
tree's insertion delay is not charged to a port budget, and every register on
a port path must be clocked within 0.5 ns of that mean.

=================================== ==================================
item                                figure
=================================== ==================================
period                              8.51 ns
setup and hold uncertainty          0.25 ns and 0.05 ns
detection input to first flop       8.51 - 5.5 - 0.25 = 2.76 ns
``det_ready`` flop to pin           2.76 ns
geometry in and out                 8.51 - 3.4 - 0.25 = 4.86 ns
voxels in and out                   8.51 - 3.8 - 0.25 = 4.46 ns
register port (cfg_clk)             20 - 10 - 0.25 = 9.75 ns
SRAM read to capture flop           about 0.7 ns, plus useful skew
placed-timing bound of the trial    -0.43 ns (5% of the period)
=================================== ==================================

SRAM read. At the slow corner the macro's clock-to-output is 6.56 to 6.86 ns
(7.2 ns with the 5% derate). After the 0.25 ns uncertainty and a scan flop's
0.31 ns setup, about 0.7 ns is left for wire, so the capture flops load every
cycle with nothing in front of them and are placed at the ``A_DOUT`` pins. The
SRAM clock pins may be fed from an earlier point of the tree for useful skew
(about 0.5 ns at the slow corner, less at the fast one).

SRAM hold. The macro's input hold at realistic slews is about 1.0 ns at the
slow corner and 0.4 ns at the fast one, more than the useful skew covers. Each
flop-fed SRAM input (about 21 a macro) is planned with a delay cell, and hold
is repaired at both corners (DR-8).

Floorplan
---------

The outline is a rectangle of about 1.4:1 sized so that standard cells plus
macros fill 54% of the core, measured as (standard-cell area + macro area) /
core area. Eight macros of 685.49 x 219.77 um take 1.21 mm2, and about
0.6 mm2 of cells come with them, so the core is about 3.3 mm2, or about
2,150 x 1,540 um.

.. code-block:: text

    north (scan)
    +-----------+----------------+----+----------------+
    |           | SRAM0  R0      |    | SRAM1  R0      |
    |           |  bank 0        | sp |  bank 1        |
    |  lanes    | SRAM2  R0      | in | SRAM3  R0      |
    |           |  bank 2        | e  |  bank 3        |
    W det ->    +--- central band: drain router, sweep, output FIFO --+ E vox
    |  update   |  bank 4        |    |  bank 5        |
    |  file     | SRAM4  MX      |    | SRAM5  MX      |
    |           |  bank 6        |    |  bank 7        |
    |           | SRAM6  MX      |    | SRAM7  MX      |
    +-----------+----------------+----+----------------+
    south: geometry, register port, clocks, resets (clk in the middle)

================================== ====================================
region                             size
================================== ====================================
west region (lanes, update file,   550 um wide, full height
geometry, registers)
two macro columns                  2 x 685.49 um, 20 um halos
spine between the columns          150 um
pair channels (four bank units     150 um high, from the west region to
each)                              the east edge
central band                       about 300 um high
================================== ====================================

The width is 550 + 2 x 685.49 + 150 + 4 x 20 + margins, about 2,150 um. The
height is 4 x 219.77 + 2 x 150 + 300 + halos, about 1,540 um (DR-7).

The cells came out larger than the plan's 0.6 mm2: the first synthesis gave
0.90 mm2 of logic, and the scan flops add more. The core was therefore sized
once, from the frozen netlist, for 54% at 1.4:1, with the macro columns,
halos, spine and channels kept at the plan's widths, so the extra area went
to the west region and the central band. At the RTL freeze the outline was
fixed, and ``flow/floorplan.py`` now takes it as given:

================================== ====================================
outline                            size
================================== ====================================
die                                2,434.56 x 1,746.36 um (4.25 mm2)
core                               2,414.40 x 1,723.68 um (456 rows)
west region                        813.3 um wide
central band                       544.6 um high
================================== ====================================

- The macros form two columns of four. The SRAM pins lie on one horizontal
  edge, and each bank unit sits at its own macro's pins. Banks 0 and 1 (R0,
  pins down) face the upper channel and banks 6 and 7 (MX, pins up) the lower
  one. Banks 2 and 3 (R0) and 4 and 5 (MX) face the central band. A channel of
  150 um less its halos holds one bank unit under each macro (about 52,000 um2
  in 88,000 um2), so four banks work from the central band. In run FP2 the
  channels held two bank units each, and banks 2 and 5 were pushed into the
  central band, about 1 mm of routing from their own pins.
- Through global placement the channel banks are held in the half of their
  channel under their macro, and the update file in its fence. The copy of
  the ray words that both lanes' first stage reads (DR-20) is held in a
  150 x 150 um region at the detection pins, between the two lanes and beside
  the fence. The regions are removed before legalization.
- The lanes sit at the west edge, where ``det_data`` arrives with 2.76 ns
  left. The update file sits just east of them at mid-height in a fence of at
  most 15% of the core (requirement 9). The drain router's R1 and its credit
  return registers are placed with the update file, so that every die-long
  wire of the drain runs register to register.
- The sweep and output FIFO sit at the east end of the central band, with
  ``vox_*`` on the east edge.
- Signals use Metal1 to Metal5; over the macros only Metal5 is free. The grid
  has Metal1 rails, Metal5 straps and TopMetal1 straps, with its pins on
  TopMetal1, and Metal5 straps across the macros' Metal4 supply pins.
  TopMetal2 is left to the chip.
- The static IR drop stays within 3% of each rail.

As built
~~~~~~~~

The regions below are those of the closing run FP3, written by
``flow/floorplan.py`` from the fixed outline and the synthesized netlist.
Coordinates are die coordinates in um. The regions hold their cells through
global placement and are removed before legalization.

================================== ========================== ====================================
region                             box (x0, y0 to x1, y1)     content in FP3
================================== ========================== ====================================
update file fence                  280.3, 567.0 to            13,929 cells with the drain router's
                                   823.2, 1,179.4             78 crossing flops, 8.0% of the core
ray-word copy                      130.6, 797.6 to            180 flops
                                   280.3, 948.8
bank 0 and bank 1 regions          823.4 to 2,424.4,          about 2,520 cells each, split at
                                   y 1,365.3 to 1,515.3       x 1,623.8
bank 6 and bank 7 regions          823.4 to 2,424.4,          about 2,520 cells each, split at
                                   y 231.1 to 381.1           x 1,623.8
central band                       y 600.9 to 1,145.5         banks 2 to 5, drain router, sweep
west region                        x 10.1 to 823.4            lanes, update file, geometry,
                                                              registers, bridge
================================== ========================== ====================================

The macros stand at x 843.4 and 1,718.9, and at y 11.3, 381.1, 1,145.5 and
1,515.3, with 20 um halos. The update file's fence is sized for half its
cells' area (0.5 of the fence), with the rest left to repair buffers, and it
stays inside the 15% of requirement 9.

Global routing keeps 0.35 of the Metal2 tracks and 0.5 of the Metal3 tracks
in each gcell outside the fence, and 0.6 and 0.7 inside it, where the drain
select's nets cross the whole file (run G10). Metal4 and Metal5 keep 0.85
everywhere.

The grid as built:

====================== ========= =========== =========== ==============================
layer                  use       width (um)  pitch (um)  where
====================== ========= =========== =========== ==============================
Metal1                 rails     0.44        3.78        every row
Metal5                 straps    1.8         30.0        across each SRAM's Metal4 pins
TopMetal1              straps    2.2         75.6        whole core, 32 per rail, pins
====================== ========= =========== =========== ==============================

Each VDD strap on TopMetal1 lies east of its VSS strap, 2.0 um apart. The rails join
the TopMetal1 straps through via stacks at every crossing, and the Metal5
straps over the SRAMs join both the macros' pins and TopMetal1.

Sizing
------

``UPDATE_ENTRIES`` sets the size of the update file, 24 planned and 16 to 32
accepted. The first synthesis at 24 entries gave 66,409 logic cells, twice the
planned 33,000, with the update file at 17,851 cells. The lanes' exact range
products and the banks make up most of the rest, and no further cut is
possible without changing function. We set ``UPDATE_ENTRIES`` to 16, which
comes nearest the planned size (59,317 logic cells in placement run P5, run
record S1). At 16 entries the
throughput estimate of the reference model gives 1.99 detections a cycle on the
flight-line workload, and the testbench's workload run measures 1.9917, above
the required 1.6. The figures of each run are in the run records.

The requirements' figure of about 33,000 cells was an estimate made before
the lanes' range products and the banks' queues were sized. At 16 entries, the
least accepted, the block is about 72,000 synthesized cells and about 83,000
placed, so the planned size is corrected to these figures. Sign-off holds the
synthesized count to 1.5 times its ``cells`` limit of 66,000. Neither the
function nor the netlist is padded or cut to meet the estimate.

=================== ============ ============ ==========================================
unit                synthesized  placed       main content
=================== ============ ============ ==========================================
lanes (2)           23,738       24,221       exact 14 x 28-bit range products, keys
banks (8)           19,879       23,808       queues, forward registers, SRAM wrappers
update file         15,397       15,498       16 entries, merge and drain select
registers           4,118        4,655        register file and threshold table
sweep               3,440        3,674        counters, sweep and voxel output
others              5,171        1,265        geometry, intake, drain router, bridge
flow's cells        \-           9,736        clock tree, repair and hold buffers, ties
total               71,743       82,857
=================== ============ ============ ==========================================

The synthesized counts are synthesis's statistics by module in run FP2, whose
top level holds the small units that synthesis flattens. The placed counts are
``make utilization`` on FP2's final database, by instance name. Clock tree,
repair and hold buffers carry no unit's name, so they are counted apart.
