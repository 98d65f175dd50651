Design review
=============

The architecture plan was reviewed against the requirements before any
design work, by reviews that had no part in writing it. Each finding below
came with a failing case worked through the plan. The table keeps the case,
its severity, the fix that the specification adopted (or the reason for none)
and the test or run that covers it. Bench runs are named by their ``+test=``
argument.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - Voxel (0,0,0) probes past an occupied home word into word 1 and is
       stored there with offset 1. Its neighbour (1,0,0) has the same tag and
       home word 1, reads word 1 and takes the entry as its own.
     - A hit needs valid, an equal tag and a stored offset equal to the
       probe offset, on read and forwarded words alike.
     - bench ``probe``; Murphi bank model (two voxels of one tag)
   * - DR-2
     - high
     - A four-stage bank forwarding only two writes misses the write latched
       on the read's own edge. Two updates of one word three cycles apart
       lose a hit or give a voxel two words.
     - Stage timing written cycle by cycle (read at edge n+1, compare in
       cycle n+2, write at edge n+3). Every write latched from the read's edge
       to the compare is forwarded. The bench's SRAM model returns random data
       on a same-edge read and write.
     - bench ``merge``; Murphi bank model
   * - DR-3
     - high
     - ``det_ready`` fell one cycle ahead of a full update file while up to
       fourteen detections in D0 to L5 could not stall, so some were lost.
     - D0 to L5 stall together on a registered flag raised while the free
       entries still cover every detection in flight.
     - bench ``pressure``
   * - DR-4
     - high
     - A second packet overwrote a committed shadow before its frame started,
       a late packet let a frame start on stale geometry, and the first beat
       after reset used reset geometry.
     - A committed flag per set, ``geo_ready`` low while a committed shadow
       waits, a frame-start beat held until a packet commits, no detection
       after reset until the first packet commits.
     - bench ``geometry``
   * - DR-5
     - medium
     - Both of the two oldest entries drained to a bank with one queue place,
       and the full flag returned four cycles later, so eight entries were
       launched at one place.
     - Per-bank credit counters in the update file, one per queue place,
       debited up to two a cycle, with the queue sized to the round trip.
     - bench ``pressure``; Murphi update-file model
   * - DR-6
     - medium
     - A configuration reset after the core side caught a request changed
       the address and data holders while they were sampled, and a random
       register was written. The same held in reverse for read data.
     - Holders without reset that load only while the handshake is idle,
       actions only on synchronized edges, and a new request only after a low
       synchronized acknowledge.
     - bench ``core_reset``, ``cfg_reset``
   * - DR-7
     - high
     - A 1,450 um east region left 79 um for the spine and all halos, and
       100 um channels kept 20 um of rows, about 290% density for two bank
       units.
     - West region 550 um, east 1,600 um with 20 um halos and a 150 um spine,
       150 um channels running from the west region to the east edge.
     - floorplan run: macro placement legal, channel density at placement,
       global-route overflow
   * - DR-8
     - medium
     - SRAM input hold at realistic slews is about 1.0 ns (slow) and 0.4 ns
       (fast). With 0.5 ns of useful skew a flop-fed address still missed by
       0.30 and 0.15 ns.
     - A delay cell planned on each flop-fed SRAM input, hold repaired at
       both corners, skew stated for each corner.
     - sign-off timing, hold at the slow and fast corners
   * - DR-9
     - medium
     - The update file's own count could overflow while every bank held back
       a hot entry.
     - Entry count of 10 bits, saturating at 1,023.
     - bench ``saturate``
   * - DR-10
     - medium
     - The sweep waited only for the update file and banks, while detections
       in L1 to L5 and drains in R1 and R2 could still arrive.
     - The sweep waits until D0 to L5, the update file, R1, R2 and the banks
       are empty.
     - bench ``sweep``
   * - DR-11
     - none
     - One review charged 3 to 4 ns of clock insertion delay to the 5.5 ns
       ``det_ready`` output budget.
     - Not a fault. Port delays are set against the mean clock arrival at
       the registers, every port register must lie within 0.5 ns of the mean,
       and ``clk`` enters at the middle of the south edge.
     - sign-off timing: port budgets and port skew

Findings of the second review
-----------------------------

These cases were found by reading the plan and the requirements. Each was
settled in the specification (Enza-VOX interface) and given a bench case.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-12
     - high
     - After a swap the old active set becomes the shadow, and an early packet
       for the frame after next rewrites it while the previous frame's last
       beats are still in L1 to L4, so they add the wrong origin.
     - ``geo_ready`` stays low after a swap until no detection carrying the
       old set's index remains in D0 to L4, stalled or not.
     - bench ``geometry``
   * - DR-13
     - high
     - A core reset in mid-frame made the next mid-frame beat consume the
       next packet, so every later frame used its successor's geometry, and a
       reset in mid-packet rotated every later packet.
     - After a core reset both sources restart at a frame boundary: the
       loader expects word 1 and beats before the first frame-start beat are
       discarded.
     - bench ``core_reset``
   * - DR-14
     - medium
     - A configuration reset while the core was clearing dropped a waiting
       request, the core applied it after the clear and held its
       acknowledge high for ever.
     - The synchronized request's low level cancels a waiting access and
       lowers the acknowledge.
     - bench ``cfg_reset``
   * - DR-15
     - medium
     - Which of two colliding voxels is dropped depends on the spacing of
       their updates, so an untimed model cannot be bit-exact for every input.
     - The order among colliding updates is free. Counts of stored voxels are
       exact, and the drop counter adds the count of every dropped update.
       The bench accepts any legal placement and drop set.
     - bench ``probe``, ``workload``
   * - DR-16
     - medium
     - The effect of a forced sweep on the frame count was undefined, so the
       next window could close early or sweep an empty table.
     - A forced sweep ends the window and sets the frame count to 0. The next
       frame-start beat opens frame 1 without completing a frame.
     - bench ``window``

Changes after the plan
----------------------

Seven changes made while the RTL was written or closed alter the plan's timing
or its resets. Each was worked through the same way, with the case that would
break it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-17
     - high
     - The bank's write is registered so that every SRAM input comes from a
       flop. A read latched on edge n+1 then misses the writes latched on
       edges n+1, n+2 and n+3. With the plan's two forward registers, updates
       of one word three cycles apart read a stale word and lose a hit.
     - Three forward registers (W, W1, W2), the youngest matching one
       winning. W is loaded from the previous cycle's B2 result.
     - Murphi bank model at the RTL's stages; bench ``merge`` (hits one to
       eight beats apart), ``corners``
   * - DR-18
     - medium
     - The plan's room flag covers every detection in D0 to L5. With the
       stages holding together only the pair in L5 needs an entry, so the
       rule kept about twelve of 24 entries idle and, on bursty readout,
       cost throughput at 16 entries.
     - The flag is set for the next cycle when the free entries less this
       cycle's taken keys are fewer than two.
     - Murphi update-file model; bench ``pressure``, ``corners``
   * - DR-19
     - medium
     - Forming the drain select, the credit debit and the hit test in the
       cycle in which an entry leaves puts the credit return, the age order
       and the merge on one path. A hit merged into a draining entry after
       its count has been read is lost.
     - The two entries to drain are chosen one cycle ahead from registered
       state. A chosen entry takes no more hits, and a key equal to its key
       allocates a new entry.
     - Murphi update-file model; bench ``merge``, ``corners``
   * - DR-20
     - medium
     - The lanes' first stage selected the geometry set behind D0's set
       register, whose fanout tree and select took 1.9 ns before the Booth
       rows began, and the stage missed setup by 1.29 ns on global-route
       parasitics (run G3). A copy loaded only with the beat would miss the
       shadow words that arrive while a frame-start beat waits in D0.
     - The boresight and step words of the beat's set are registered with the
       beat's set and follow every later write to that set, so the copy
       always equals the selected set. Lane behaviour is unchanged cycle for
       cycle.
     - bench ``geometry``, ``corners``; a random comparison against the
       previous RTL of the intake and geometry units
   * - DR-21
     - medium
     - Each geometry set's words shared one clock gate, but the origin words
       sit at the lanes' fourth stage, which reads them, and the other words
       with the loader about 850 um away. The gated tree spanned both places
       and four of its clock pins reached 236.6 ps of slew against 150 ps at
       the typical corner (run FP2; 222 ps on the estimate after the tree in
       C8).
     - The origin words of each set get a clock gate of their own, enabled
       while words 0 to 2 are written; the other words' gate is enabled for
       words 3 to 11. Every word flop still loads on the same edge with the
       same data.
     - bench ``geometry``, ``corners``, ``workload``; ``signoff`` equiv and
       rtl on the next full run
   * - DR-22
     - high
     - The bridge's clk-side acknowledge was cleared by the core reset, but its
       cfg_clk synchronizer and ``cfg_ack`` only by the configuration reset.
       When ``rst_n`` fell in the last two ``cfg_clk`` cycles before
       ``cfg_ack``, the acknowledge already in the synchronizer reached the
       port during the reset. The write, applied before the reset, was then
       reset and lost, and a read returned its value from before the reset.
     - ``rst_n`` has a second ``vox_reset_sync`` on ``cfg_clk``, which clears
       the acknowledge synchronizer and ``cfg_ack`` together with the
       configuration reset, so a request still high is taken again after
       the clear. DR-23 adds the request to this reset.
     - bench ``core_reset`` (resets swept over the acknowledge of a write and
       a read) and ``cfg_reset``; ``signoff`` crossings, equiv and rtl on
       release 1.2's run
   * - DR-23
     - high
     - The DR-22 reset clears the acknowledge synchronizer between
       ``cfg_clk`` edges, but the request register kept only the
       configuration reset. When ``rst_n`` fell while a back-to-back request
       waited for the synchronized acknowledge to fall, ``request_start``
       rose at that instant. Near an edge, the request could then be set
       while the 41 holder bits took a mix of the previous and the new
       request, which the core applied after the clear as the master's
       write.
     - The request is cleared by the same reset as the acknowledge
       synchronizer, so it is held low while ``request_start`` can move
       between edges, and it is set together with the holders on the first
       edge after the release. An assertion in the bridge fails when
       ``request_start`` moves in the second half of a ``cfg_clk`` cycle
       while the request runs.
     - bench ``core_reset`` (back-to-back writes with ``rst_n`` swept over
       the wait of the second request); ``signoff`` equiv and rtl on
       release 1.3's run
