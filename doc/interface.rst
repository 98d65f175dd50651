Enza-VOX interface
==================

Enza-VOX takes pairs of lidar detections, projects each into a voxel of a
512 x 512 x 64 grid, counts hits per voxel over a window of frames, and at the
end of each window emits every voxel whose count reaches the threshold of its
height layer. This note gives what is seen at the ports and registers, with
every rule that a testbench needs. The derivation of sizes and timing is in the
specification.

Ports
-----

All ports except the register port are synchronous to ``clk``. Every
valid/ready interface transfers a word on a rising edge of its clock where both
valid and ready are high. A source must keep valid high, and its data stable,
until the word is transferred.

============== ===== ========= ====================================================
port           dir   width     function
============== ===== ========= ====================================================
clk            in    1         core clock, 117.5 MHz (8.51 ns)
rst_n          in    1         core reset, active low, asserted asynchronously
cfg_clk        in    1         register clock, 50 MHz, asynchronous to ``clk``
cfg_rst_n      in    1         register-port reset, active low, asserted asynchronously
det_valid      in    1         detection beat valid
det_ready      out   1         detection beat accepted (registered)
det_data       in    56        two detection slots, see below
geo_valid      in    1         geometry word valid
geo_ready      out   1         geometry word accepted
geo_data       in    32        geometry word, see below
vox_valid      out   1         voxel word valid
vox_ready      in    1         voxel word taken
vox_data       out   64        voxel word, see below
cfg_req        in    1         register request (``cfg_clk``)
cfg_we         in    1         1 for a write, 0 for a read (``cfg_clk``)
cfg_addr       in    8         register word address (``cfg_clk``)
cfg_wdata      in    32        write data (``cfg_clk``)
cfg_ack        out   1         register acknowledge (``cfg_clk``)
cfg_rdata      out   32        read data, valid while ``cfg_ack`` is high (``cfg_clk``)
scan_en        in    1         scan shift enable, 0 in functional use
test_mode      in    1         test mode, 0 in functional use
scan_in        in    8         scan chain inputs
scan_out       out   8         scan chain outputs
============== ===== ========= ====================================================

In functional use ``scan_en`` and ``test_mode`` are held at 0 and ``scan_out``
carries no information.

Detection beat
--------------

A beat carries two slots. Slot *i* is ``det_data[28*i +: 28]`` and lane *i*
takes it.

========= ======= ===================================================
bits      field   meaning
========= ======= ===================================================
27        valid   the slot holds a detection
26        start   frame start (read in slot 0 only, reserved in slot 1)
25:21     row     detector row, 0 to 31
20:14     col     detector column, 0 to 127
13:0      range   range bin, 0 to 16383
========= ======= ===================================================

A beat with ``start`` set in slot 0 opens a new frame, and both of its slots
belong to that frame. A beat may have no valid slot. Such a beat still counts
as a frame start if its ``start`` bit is set.

Geometry packet
---------------

Frame geometry arrives as a packet of twelve words, one per transfer on
``geo_*``, in this order:

====== ============== ========= ===========================================
word   field          bits used format
====== ============== ========= ===========================================
1-3    origin x, y, z 23:0      signed, 8 fractional bits (voxel edges)
4-6    boresight x..z 19:0      signed, 14 fractional bits
7-9    column step    19:0      signed, 14 fractional bits
10-12  row step       19:0      signed, 14 fractional bits
====== ============== ========= ===========================================

The bits above those used are ignored, and a sender sign-extends into them.
The twelfth word commits the packet. Each frame needs its own packet, sent
before the frame's start beat.

The block holds two geometry sets: the active set, which projects the current
frame, and the shadow set, which the loader fills. A committed shadow becomes
the active set when the next frame-start beat is taken, and every detection
keeps the set it was taken with until it leaves the lanes.

``geo_ready`` is low only:

- during a core reset and the table clear after it;
- after a packet's twelfth word is transferred, while the committed shadow
  waits for its frame start, so a second packet never overwrites the first;
- after a swap, until no detection projected with the previous set is left in
  the lanes, so that a set is never rewritten under a detection in flight;
- in every other cycle while a packet's twelfth word is awaited. It is high
  in the cycle after the eleventh word is transferred, low in the next, and
  so on until the twelfth word is transferred, because the loader sees each
  word one cycle after the port.

Geometry words are therefore accepted during a sweep, as at any other time
outside these cases.

Projection
----------

Each detection is projected with its frame's geometry set. For each axis *c*:

.. code-block:: text

   ray[c]      = boresight[c] + col * col_step[c] + row * row_step[c]     (14 fractional bits)
   position[c] = origin[c] + floor(range * ray[c] / 2**6)                 (8 fractional bits)
   voxel[c]    = floor(position[c] / 2**8)

The ray is carried at 28 bits and the product at 42 bits, which hold every
input exactly, so the ray and the product never overflow. The floor is toward
negative infinity (an arithmetic shift). A detection is in the grid when
0 <= x < 512, 0 <= y < 512 and 0 <= z < 64. Every other detection is dropped
and counted in ``GRID_DROPS``.

The voxel key is ``{z[5:0], y[8:0], x[8:0]}``.

Counting
--------

Every in-grid detection is one hit on its voxel. Within a window the block
keeps, for each voxel, the number of its hits, saturated at 1,023.

Storage is a hash table of 4,096 slots in eight banks. The key folds to a
slot, ``key[11:0] ^ key[23:12]``, whose top three bits name the bank and whose
low nine bits name the voxel's home word. A voxel takes the first free word of
home, home + 1, home + 2 and home + 3 (modulo 512, within the bank). When all
four words already hold other voxels, the voxel's hits are dropped and added
to ``PROBE_DROPS``. Words are freed only by a sweep, so within a window a voxel
is either counted in full or dropped in full.

Which of two colliding voxels takes a word, and so which is dropped, depends on
the timing of their updates and is free. What holds for any input:

- a voxel that is emitted has a count of exactly min(1023, its hits in the
  window);
- the hits of every voxel that holds no word are added to ``PROBE_DROPS``
  (a voxel with more than 1,023 hits in the window adds at most 1,023 for each
  of its updates, so the exact figure then depends on merging);
- a voxel is dropped only when the four words from its home all hold other
  voxels of the window.

Hits on one voxel from both lanes in one beat, and from consecutive beats,
are merged, and none is lost or counted twice.

Windows and sweeps
------------------

A window is a number of frames set by ``FRAMES``. ``FRAME_COUNT`` is the number
of frames opened in the current window. On each frame-start beat:

- if ``FRAME_COUNT`` is 0, the beat opens frame 1 and ``FRAME_COUNT`` becomes 1;
- else if ``FRAMES`` is not 0 and ``FRAME_COUNT`` >= ``FRAMES``, the beat
  completes the window: a sweep runs before any detection of the beat is
  counted, and the beat then opens frame 1 of the next window. The sweep
  starts when the beat is next to be taken, before its packet has committed;
- otherwise ``FRAME_COUNT`` is incremented (it saturates at 65,535).

With ``FRAMES`` at 0 the block never sweeps by itself. Writing 1 to
``CONTROL.FORCE_SWEEP`` sweeps the current window at once. A forced sweep ends
the window and sets ``FRAME_COUNT`` to 0, so the next frame-start beat opens
frame 1 of the new window without completing a frame. Detections taken after a
forced sweep and before that beat count in the new window.

A beat is taken when it is admitted from the skid buffer into the lanes, not
when it is accepted at the port. A frame-start beat that waits at the port side
for a packet, or for a sweep to end, is not yet taken, and a forced sweep
requested meanwhile ends the window before it.

A sweep first stops taking detection beats and lets every detection and update
in flight reach the table. It then reads and clears the 4,096 slots in
ascending order, at most one per cycle and only while the output has room, and
emits every voxel whose count is at least ``THRESHOLD[z]`` of its layer *z*.
When the last slot is cleared, ``WINDOW`` is incremented and detection beats
are taken again. No detection beat is taken while a sweep runs.

Voxel word
----------

======== ======== =====================================================
bits     field    meaning
======== ======== =====================================================
63:34    window   ``WINDOW`` when the sweep started (0 for the first)
33:24    count    hits in the window, saturated at 1,023
23:0     key      ``{z[5:0], y[8:0], x[8:0]}``
======== ======== =====================================================

Voxels of one sweep come out in ascending slot order. A voxel may sit up to
three words past its home, so this is not strictly key order.

Register port
-------------

The register port is a four-phase request/acknowledge handshake on
``cfg_clk``. The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` stable, and holds all four until ``cfg_ack`` is high. On a read,
``cfg_rdata`` is valid while ``cfg_ack`` is high. The master then lowers
``cfg_req``, and the block lowers ``cfg_ack``. A new request may start only
once ``cfg_ack`` is low.

At the rated clocks, ``cfg_ack`` rises on the fourth or fifth rising edge of
``cfg_clk`` after ``cfg_req`` rises, counting the first edge that samples it.
A request raised as soon as ``cfg_ack`` is low waits up to two more edges, for
the core side to see the previous request end, so it is acknowledged by the
seventh edge. ``cfg_ack`` falls on the second rising edge of ``cfg_clk`` after
``cfg_req`` falls. An access takes longer while the core is in reset or
clearing its table, and a threshold write waits for a running sweep to end.

``cfg_addr`` is a word address. Unlisted addresses read 0 and ignore writes,
and are acknowledged like any other.

========= ============= ====== ============ ========================================
address   name          access reset        content
========= ============= ====== ============ ========================================
0x00      ID            RO     0x564F5801   block identifier
0x01      CONTROL       RW     0            bit 0 FORCE_SWEEP: write 1 to request a
                                            sweep; reads 1 until the sweep starts
                                            and then clears itself. Writing 0 has
                                            no effect
0x02      STATUS        RO     0            bit 0 SWEEPING, bit 1 SHADOW_COMMITTED,
                                            bit 2 GEOMETRY_VALID (a set has been
                                            committed since reset)
0x03      FRAMES        RW     4            bits 15:0, frames per window, 0 for
                                            forced sweeps only
0x04      FRAME_COUNT   RO     0            bits 15:0, frames opened in this window
0x05      WINDOW        RO     0            bits 29:0, completed sweeps
0x06      GRID_DROPS    RO     0            detections outside the grid, wraps at
                                            2**32
0x07      PROBE_DROPS   RO     0            hits dropped after four probes, wraps
                                            at 2**32
0x40-0x7F THRESHOLD[z]  RW     1            bits 9:0, sweep threshold of layer
                                            z = address - 0x40
========= ============= ====== ============ ========================================

Bits not listed read 0 and ignore writes.

Requests that meet
------------------

============================================ =====================================================
case                                         outcome
============================================ =====================================================
both lanes of one beat on one voxel          two hits on the voxel
a hit on a voxel whose update is in flight   merged or counted later, never lost
to the table
two voxels competing for the same words      order free: either may take a word
a threshold write during a sweep             waits until the sweep ends, then takes effect
a frame-start beat during a sweep            not taken until the sweep ends
a frame-start beat with no committed shadow  not taken until a packet commits
a geometry word while the shadow is          not taken (``geo_ready`` low) until the
committed                                    swap and the drain of the old set
a counter read while it counts               returns its value at one cycle of the access;
                                             a later read never returns less (modulo 2**32)
a ``CONTROL.FORCE_SWEEP`` write while a      the request stays set and runs one more sweep
sweep runs                                   right after the current one. When the current
                                             sweep was started by a frame-start beat, the
                                             forced sweep also runs before that beat is
                                             admitted, so the beat opens frame 1 of the
                                             window after the forced sweep
a write of ``FRAMES`` below ``FRAME_COUNT``  the next frame-start beat completes the window
any transfer during either reset             not taken, see below
============================================ =====================================================

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. ``test_mode`` bypasses the synchronizers.

A core reset (``rst_n`` low) alone:

- drops every detection, update, voxel and geometry word in flight, and both
  geometry sets;
- returns every register to its reset value, the window and frame counters
  and both drop counters included;
- lowers ``det_ready``, ``geo_ready`` and ``vox_valid`` at once;
- after release, clears all 512 words of every bank (512 cycles) before
  ``det_ready`` or ``geo_ready`` rises. The SRAM contents are
  never assumed. ``det_ready`` and ``geo_ready`` rise within 530 cycles of
  the release.

After a core reset both sources restart at a frame boundary. The geometry
loader expects word 1 of a packet. Detection beats taken before the first
frame-start beat are discarded, and are not counted in ``GRID_DROPS``. The
first frame-start beat waits for a committed packet and opens frame 1 of the
current window (window 0, or window 1 when a ``CONTROL.FORCE_SWEEP`` write
made during the reset has swept the cleared table).

A register request in flight during a core reset, or made during it,
completes after the clear, on the reset values. A write is then applied to
the reset values. The core reset has a second synchronizer on ``cfg_clk``,
which holds ``cfg_ack`` low from the moment ``rst_n`` falls, so no request is
acknowledged before the clear has ended. A request that is still high when
the clear ends is taken again, even if it was acknowledged before the reset,
and ``cfg_ack`` falls meanwhile. It is applied with its own address and data
at any phase of ``rst_n``, also when it was raised back to back and still
waited for the previous request to end.

A configuration reset (``cfg_rst_n`` low) alone:

- holds ``cfg_ack`` low;
- abandons a request in progress. A write that the core side applies before
  it sees the request end, up to three clk cycles after ``cfg_rst_n`` falls,
  stands. The core side never hangs on a half-finished handshake and never
  applies an abandoned request later.
- After release, a request is taken once the core side has seen the previous
  request end. A ``cfg_req`` that is still high then counts as a new request.
- The synchronizer releases the register port on the second rising edge of
  ``cfg_clk`` after ``cfg_rst_n`` rises. With no request left at the core
  side, a ``cfg_req`` that is high at the third rising edge is taken there,
  and never at an earlier edge. The two idle edges give the core side time to
  see that no request is open.

No other state is touched by a configuration reset. The detection, geometry
and voxel interfaces carry on through it.

Throughput
----------

Two detections can be taken each cycle. On the flight-line workload the block
takes at least 1.6 detections per cycle between sweeps. The flight-line
workload is the reference model's: a 128 x 32 array read out row by row, with
its columns across the track along y, so that consecutive detections change
bank, and each pixel returning the surface in 20 to 38% of frames. A readout
whose consecutive detections run along x stays in one bank and can fall to
about one detection a cycle. The testbench's
workload run prints it as ``FIGURE sustained_rate X``.
