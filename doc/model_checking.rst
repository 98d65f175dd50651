Model checking of the bank and the update file
==============================================

Two parts of Enza-VOX read shared state and write it back some cycles later,
and both were model-checked in Murphi from the architecture plan while their RTL
was first drafted. The RTL follows the rules that the models settled (see
Rules for the RTL). The bank
(``vox_bank``) reads a word in B0, compares it in B2 and writes it back, with
two writes in flight that the read cannot see. The update file
(``vox_update_file``) merges lane keys into entries in the same cycle in which
it drains entries to the banks against per-bank credits. The models are
``model/murphi/bank.m`` and ``model/murphi/update_file.m``. They are run with
Rumur by ``make -C model/murphi`` (the ``model`` target of the top-level
Makefile), outside CI. The make fails when a verifier reports an error, a
violated invariant or liveness property, or a reachability cover that is never
hit.

Both models are cycle accurate. One firing of the rule ``clock`` is one rising
edge of ``clk``, and every choice of the environment (arrivals, bank pops) is a
parameter of that rule. Idle fields are undefined, so that a state only differs
in what the hardware would look at, and a read of an undefined field stops the
run as an error.

Bank model
----------

The model holds one bank with its input queue, B0, B1, B2 and the two forward
registers, cycle by cycle as in the architecture plan, section Bank:

- In cycle n, B0 holds the request (word address, tag, delta, probe offset) and
  drives the read port, which latches at edge n+1.
- The read data is captured at edge n+2. A read latched on the same edge as a
  write of the same word returns an undefined word. The model carries it as
  undefined, so it may never reach a decision.
- In cycle n+2, B2 picks its word from the forward registers or the read data,
  compares, increments and drives the write port, which latches at edge n+3.
- A hit needs the valid bit, an equal tag and a stored offset equal to the
  request's probe offset. Any other occupied word sends the request back into
  B0 at the next word with offset plus one, ahead of the queue. At offset 3 the
  update is dropped and its delta is added to the drop count. A free word is
  taken.

The size is the smallest at which updates collide:

- 4 words, addresses wrap modulo 4.
- Voxels 0 and 1 share a tag and have homes 0 and 1 (neighbours along x).
  Voxel 2 has the other tag and home 0.
- Each of words 1 to 3 starts free or held by a background voxel with one hit,
  which stands for earlier traffic of the window. The word 3 voxel shares the
  tag of voxels 0 and 1 at offset 0. With words held, voxels are dropped after
  four probes.
- 4 updates per run, each of delta 1 or 2, at any cycle, back to back or with
  gaps. The input queue has 2 places and takes one update a cycle.
- Counts saturate at 3, which stands for 1,023.

Checks:

- For every voxel, the stored count equals min(3, issued - in flight - dropped).
  So no hit is lost or counted twice.
- A voxel holds at most one word, and every valid word belongs to a voxel of the
  table through its tag and its home (address minus offset).
- A voxel is counted in full or dropped in full, and a drop happens only when
  the four words from its home hold other voxels.
- Every request in flight addresses home plus offset.
- Liveness: from every reachable state the bank can reach an empty pipeline, so
  every update is written or dropped.
- Covers: a same-edge read, two updates of one voxel in B1 and B2, a voxel at
  offset 1 in its neighbour's home word, a probe that wraps, a saturated count
  and a drop are all reached.

Left out: the sweep read and clear, the clear after reset, the credit scheme of
the input queue (the environment only offers an update when the queue has
room), the drop counter's width, deltas above 2 and bank sizes above 4.

Update file model
-----------------

The model holds the lane stages, the update file, the two drain ports, R1 and
R2 of ``vox_drain_router``, the bank input queues and the credit return
registers:

- 3 entries, 2 lanes with 2 stages in front of the file, 3 voxels (two in bank
  0, one in bank 1), 2 banks, 2 queue places per bank, 6 keys per run.
- Each lane offers one key or nothing per cycle. Each bank pops its queue head
  or stalls, chosen freely every cycle.
- A drained entry is in R1 in the next cycle, in R2 in the one after, and in the
  bank queue in the third. A pop in cycle m loads the return register at edge
  m+1, and the credit can be spent again in cycle m+2.
- Entries are kept in age order. The model does not fix which physical entry an
  allocation takes.

Checks:

- For every voxel, file count plus keys in the lane stages plus counts in R1, R2
  and the queues plus counts popped equals keys offered.
- A voxel has at most one valid entry.
- For every bank, credits plus updates for it in R1 and R2 plus queue fill plus
  the return register equals the queue depth, and the credits stay within 0 to
  the depth. A push into a full queue and an allocation with no free entry are
  assertions.
- Liveness: from every reachable state everything can reach the banks.
- Covers: the room flag raised with a full last stage, both drains to one bank,
  a full queue, an entry counting three, and a voxel in the file and in R1 at
  once are all reached.

Left out: entry saturation at 1,023 (the model never reaches it), the sweep's
drain, the intake and frame handling, throughput, and sizes above those listed.
The model's queue depth of 2 is too small for full rate. With the timing above a
credit comes back five cycles after it is spent, so a queue depth of at least 5
is needed for one update per cycle into one bank. That figure is derived, not
checked.

Results
-------

Run with ``make -C model/murphi``, Rumur v2025.02.02, two threads, C compiled
with ``-O2 -mcx16``.

============== ========= =========== ======== ========
model          states    rules fired time     result
============== ========= =========== ======== ========
bank           1,048,019 1,727,423   45 s     no error
update file    724,141   2,874,106   80 s     no error
============== ========= =========== ======== ========

Both models passed as first written. Each rule below was then changed back to
the earlier plan or to a cheaper alternative, one at a time, and the model was
rerun. Each change failed, with the counterexample given under Scenarios. The
liveness property was also shown to fail when a re-entered request keeps its
word and offset.

Rules for the RTL
-----------------

These rules follow from the models and are part of the specification.

Bank:

- B2 has two forward registers of {valid, word address, word}. The first is
  loaded at every edge with the write that B2 drives in that cycle (valid low
  when B2 writes nothing), the second from the first.
- B2 takes the first register's word when its address matches, else the
  second's, else the captured read data. The younger write wins when both
  match.
- The hit test (valid, equal tag, equal offset) applies to the chosen word,
  forwarded or read.
- A hit writes the word with count plus delta, saturated at 1,023. A free word
  is written as {1, tag, offset, min(delta, 1023)}. A probe miss or a drop
  writes nothing.
- A probe miss at offset 0 to 2 is in B0 in the next cycle at word address plus
  one (modulo 512) with offset plus one, and the queue is not popped in that
  cycle. A miss at offset 3 adds the delta to ``PROBE_DROPS``.
- Re-entry through the back of the queue also passed the bank model, but
  that place is not covered by a credit, so re-entry stays ahead of the queue.
- No collision logic is needed at the SRAM. The second forward register covers
  every read that meets a write of its word on the same edge.

Update file:

- Drain select uses registered state only. The two oldest valid entries whose
  bank still has a credit are drained, the second counted against the credit
  left by the first. An entry whose bank has no credit is passed over.
- An entry selected for drain is left out of that cycle's compare and leaves
  with the count it held at the start of the cycle. A lane key equal to its key
  is a miss and allocates a new entry (count 1, or 2 when both lanes carry it).
  We chose this over carrying the hit with the drain because the drain data
  then comes straight from the entry flops and the increment stays off the path
  to R1.
- Allocation takes only entries that were free at the start of the cycle.
- The room flag is a flop. It is set for cycle n+1 when the entries free at the
  start of cycle n, less the lane keys that the file takes in cycle n, are
  fewer than 2. While it is set, D0 to L5 hold and the file takes no keys.
- Each bank's credit counter resets to the queue depth. It is debited by the
  number of entries drained to that bank in the cycle (0, 1 or 2) and credited
  by one when the bank's return register, loaded with the bank's pop, is set.

The plan's room flag (architecture plan, section Lane) is raised while the
free entries still cover every detection in D0 to L5. That is safe, but with the
stages holding together only the pair that reaches the file in the cycle after
the flag is formed needs an entry. Covering all of D0 to L5 would leave about
12 of the 24 entries unused, so the RTL uses the rule above.

Scenarios
---------

Each counterexample is a bench case at the ports. Voxels are given as
(x, y, z), all in bank 0:

======== ========== ===== ==== ====
voxel    key        tag   bank home
======== ========== ===== ==== ====
A        (0, 0, 0)  0     0    0
X        (1, 0, 0)  0     0    1
P        (0, 8, 0)  1     0    1
C        (1, 8, 0)  1     0    0
======== ========== ===== ==== ====

The cases assume an idle file and idle banks, so that each hit drains as its
own update one cycle after it reaches the file, and threshold 1 for layer 0.

1. Tag shared at a different offset. One hit each on P, A and C, a few beats
   apart in that order. C finds A in word 0 and probes word 1, which holds P
   with C's tag at offset 0 while C's probe offset is 1, so C must take word 2.
   Expected: P, A and C each with count 1. Without the offset in the hit test,
   P gets 2 and C is never emitted (design review, DR-1).

2. Read on the write's own edge. A, X, A on lane 0 in three consecutive beats,
   lane 1 idle. The second update of A reads word 0 on the edge at which the
   first is written, and only the second forward register holds A's word.
   Expected: A 2, X 1. With one forward register the undefined read data
   decides (design review, DR-2).

3. Younger forward first. A on lane 0 in four consecutive beats, lane 1 idle.
   Each hit meets its entry draining and allocates anew, so the bank gets four
   updates of A in four cycles. The third sees both forward registers hold word
   0 with counts 2 and 1. Expected: A 4. With the older register first, A 3.

4. Hit on a draining entry. A on lane 0 in two consecutive beats. The second
   hit reaches the file in the cycle in which A's entry drains. Expected: A 2.
   A second case with both lanes on A in the second beat expects A 3. If the
   hit merged into the draining entry, it would be lost.

5. Room flag. Two new voxels (x, 0, 0) of bank 0 in every beat for 40 beats, x
   from 0 to 79, no repeats. Bank 0 takes at most one a cycle, so the file
   fills and the flag must hold the lanes. Expected: 80 voxels with count 1 and
   no drop. A flag formed from the free entries alone lets a pair in after the
   last two entries are taken, and the model showed it losing the third pair of
   a burst.

6. Two drains to one bank. Case 5 drains two entries to bank 0 in one cycle
   whenever two credits are left. Debiting one credit for both overflows the
   queue. Expected as in case 5.
