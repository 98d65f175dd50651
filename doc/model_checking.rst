Enza-VOX model checking
=======================

Two parts of Enza-VOX read shared state and write it back some cycles later.
The bank (``vox_bank``) reads a word in B0, compares it in B2 and writes it
through the W flops, so three writes are in flight that its read cannot see.
The update file (``vox_update_file``) merges lane keys into its entries in the
same cycle in which it chooses, from registered state, the two entries that
drain in the next cycle, against per-bank credits that come back through the
drain router (``vox_drain_router``). Both are modelled in Murphi, cycle by
cycle, as the RTL implements them. The models are ``model/murphi/bank.m`` and
``model/murphi/update_file.m``.

We run them with Rumur by ``make -C model/murphi`` (the ``model`` target of
the top-level Makefile), outside CI. Together they take about four and a half
minutes on two threads. The make fails when a verifier reports an error, a
violated invariant or liveness property, or a reachability cover that is never
hit.

One firing of the rule ``clock`` is one rising edge of ``clk``, and every
choice of the environment (arrivals, bank pops) is a parameter of that rule.
Each model variable stands for a register of the RTL. The few fields that only
the checks read (the voxel that a request belongs to, the hits issued so far)
are never read by the modelled logic. Idle fields are undefined, so that a
state only differs in what the hardware would look at, and a read of an
undefined field stops the run as an error.

Bank model
----------

The model holds one bank with its input queue, B0, B1, B2 and the forward
registers W, W1 and W2, stage for stage as in ``vox_bank``:

===== ====== ===============================================================
cycle stage  work
===== ====== ===============================================================
n     B0     request (word, tag, delta, probe offset) drives the read port,
             which latches at edge n+1
n+1   B1     SRAM output; the forward matches for B2 are formed and
             registered at edge n+2 with the read word
n+2   B2     word chosen from W, W1, W2 or the read word; compare,
             increment, and the result is loaded into W at edge n+3
n+3   W      W drives the write port, which latches at edge n+4
===== ====== ===============================================================

- W holds the write that B2 formed in the previous cycle, W1 the write latched
  at the last edge and W2 the one latched on the edge of B2's own read. W and
  W1 keep their word address, W2 keeps only its data.
- The matches are registered in B1, as in the RTL: B1's address against B2's
  (which becomes W), against W (which becomes W1) and against W1 (which becomes
  W2). B2 takes W when it matches, else W1, else W2, else the read word.
- A read latched on the edge at which W writes the same word returns an
  undefined word. The model carries it as undefined, so it may never reach a
  decision.
- A hit needs the valid bit, an equal tag and a stored offset equal to the
  request's probe offset. A free word is taken. Any other word sends the
  request back into B0 in the next cycle at the next word with offset plus
  one, ahead of the queue, and the queue is not popped in that cycle. At
  offset 3 the update is dropped and its delta added to the drop count.
- Both drain ports may push into the queue at one edge, port 0 first. The
  queue pops in every cycle without a re-entry.

The size is the smallest at which updates collide:

- 4 words, addresses wrap modulo 4 (512 in the RTL).
- Voxels 0 and 1 share a tag and have homes 0 and 1 (neighbours along x).
  Voxel 2 has the other tag and home 0.
- Each of words 1 to 3 starts free or held by a background voxel with one hit,
  which stands for earlier traffic of the window. The word 3 voxel shares the
  tag of voxels 0 and 1 at offset 0. With words held, voxels are dropped after
  four probes.
- 4 updates per run, each of delta 1 or 2, pushed one or two at an edge, back
  to back or with gaps. The queue has 2 places.
- Counts saturate at 3, which stands for 1,023.

Four updates are enough to load W, W1 and W2 with writes of one word while a
fourth update reads it. The queue of 2 places gives B0 every order and spacing
of requests that a deeper queue gives, because a request only has to be
waiting when B0 is free to take it.

Checks:

- For every voxel, the count that the table holds once W has latched equals
  min(3, issued - in flight - dropped). So no hit is lost or counted twice.
- A voxel holds at most one word, and every valid word belongs to a voxel of the
  table through its tag and its home (address minus offset).
- A voxel is counted in full or dropped in full, and a drop happens only when
  the four words from its home hold other voxels.
- Every request in flight addresses home plus offset.
- Liveness: from every reachable state the bank can reach an empty pipeline
  with W, W1 and W2 empty, so every update is written or dropped.
- Covers: a read latched on its own word's write edge, two updates of one voxel
  in B1 and B2, B2 matching W, W1 and W2 at once, two pushes at one edge, a
  voxel at offset 1 in its neighbour's home word, a probe that wraps, a
  saturated count and a drop are all reached.

Left out: the sweep read and clear, the clear after reset, the credit scheme
of the input queue (the environment only pushes into free places), the drop
counter's width, deltas above 2 and bank sizes above 4. The clock gate of the
bank is left out because it stops the bank clock only while every valid bit of
B0, B1, B2, W, W1 and W2 is low and the queue is empty, and no data flop is
read without its valid bit.

Update file model
-----------------

The model holds L5 of both lanes, the update file with its fire registers, the
two drain ports, R1 and R2 of the router, the bank input queues, the bank's
credit return register and the router's copy of it:

- Entries are kept in age order, each with its fire bit. The model does not fix
  which physical entry an allocation takes.
- Drain select, from registered state only. The credit that the select sees
  is the credit register less this cycle's fires to that bank, plus the
  router's return bit. An entry is waiting while it is valid and not firing.
  Port 0 takes the oldest waiting entry whose bank has a credit. For port 1 a
  waiting entry needs one credit of its bank, or two when an older waiting
  entry of the same bank exists, and port 1 takes the entry that meets its need
  and has exactly one older entry that meets its own. The selected entries fire
  in the next cycle and leave with the count they hold then.
- Merge. A firing entry is left out of the compare, so a key equal to its key
  allocates a new entry. An entry selected in this cycle still takes hits.
- Allocation. Lane 0 loads the lowest free entry and lane 1 the highest,
  whenever the lane is taken, and an allocation sets the valid bit. The two
  loads meet when both lanes are taken and one entry is free, so the model
  asserts that an allocation of lane 1 finds two free entries when lane 0 is
  taken as well.
- The room flag, set for the next cycle when the free entries (saturated at
  four) are fewer than two plus the keys taken in this cycle, and the empty
  flag, set for the next cycle when no key is taken and every valid entry
  fires.
- A fire in cycle c is in R1 in cycle c+1, in R2 in c+2 and in the queue from
  c+3. A pop in cycle m sets the bank's return register in m+1 and the router's
  in m+2, and the select of m+2 can spend the credit.

The size is 3 entries, 2 lanes, 3 voxels (two in bank 0, one in bank 1), 2
banks, 3 queue places per bank and 6 keys per run. Each lane offers one key or
nothing per cycle, and each bank pops its queue head or stalls, chosen freely
every cycle.

Only L5 is modelled. The lane stages hold together, so the earlier stages only
delay the keys that the environment offers and cannot change the sequences
that reach the file.

The queue depth is 3 against 6 in the RTL. The select only asks whether a bank
has one credit or two, and the counters are checked against the depth, not
against a fixed figure. At depth 3 every outcome of those tests is reached
within six keys, and a second drain to one bank can overlap an update already
in flight. At depth 6 an entry is passed over for want of credit only after
eight keys. We ran the model once at depth 6 with eight keys (see Results). It
finds no error and reaches every cover, but takes 38 minutes, so the make keeps
depth 3.

Checks:

- For every voxel, file count plus keys in L5 plus counts in R1, R2 and the
  queues plus counts popped equals keys offered.
- A voxel has at most one valid entry.
- For every bank, credits plus updates for it in R1 and R2 plus queue fill plus
  both return registers equals the queue depth, the credits stay within 0 to
  the depth, and the fires of a cycle never exceed the credit register. A push
  into a full queue and a lost allocation are assertions.
- The empty flag is set exactly when no entry is valid.
- Liveness: from every reachable state everything can reach the banks.
- Covers: the room flag raised with both lanes in L5, both drains to one bank,
  a full queue, an entry counting three, a voxel in the file and in R1 at once,
  a key meeting its entry in the cycle the entry is selected, a key meeting its
  entry in the cycle it fires, and an entry passed over for want of credit are
  all reached.

Left out: entry saturation at 1,023 (the model never reaches it), the sweep's
drain, the intake and frame handling, throughput, and sizes above those listed.
For one update a cycle into one bank the queue must cover the credit round
trip. A credit spent by a fire in cycle c comes back into the select of cycle
c+5 at the earliest (queue from c+3, the bank's return register in c+4, the
router's in c+5), and the entry selected then fires in c+6. So 6 places are
needed, as in the RTL. That figure is derived, not checked.

Results
-------

Run with ``make -C model/murphi``, Rumur v2025.02.02, two threads, C compiled
with ``-O2 -mcx16``. Times include the liveness check.

========================================= ========== ========== ======= ========
model                                     states     rules      time    result
                                                     fired
========================================= ========== ========== ======= ========
bank                                      1,748,657  2,989,073  144 s   no error
update file                               744,932    2,933,735  106 s   no error
update file, depth 6, eight keys (once)   11,615,767 61,214,918 2,293 s no error
========================================= ========== ========== ======= ========

The last run is the same model with ``DEPTH`` set to 6 and ``OFFERS`` to 8,
made once outside the make. Every cover is reached in it, the full queue of 6
places and the entry passed over for want of credit included.

Neither model finds an error against the RTL's timing. Each rule was then
changed, one at a time, in a copy of the model, and the copy was run:

=============================================== =================================================
change                                          result
=============================================== =================================================
hit test without the offset                     count invariant fails
W2 not forwarded (the plan's two registers)     B2 decides on the undefined read word
W1 not forwarded                                count invariant fails
W not forwarded                                 count invariant fails
oldest matching write first                     count invariant fails
forward matches formed one register late        count invariant fails
a re-entered request keeps its word and offset  liveness fails (covers removed, since
                                                the change cannot reach them)
re-entry through the back of the queue          no error (queue of 4 places)
a firing entry takes hits                       count invariant fails
room flag from the free entries alone           lane 1 allocation lost
room flag formed against one entry, not two     lane 1 allocation lost
second drain to a bank with one credit          fires exceed the credit register
select on the credit register alone             fires exceed the credit register
select may take a firing entry                  count invariant fails
empty flag that ignores taken keys              empty-flag invariant fails
=============================================== =================================================

Rules for the RTL
-----------------

These rules follow from the models and are part of the specification.

Bank:

- The write port is driven from the W flops. B2 has three forward registers:
  W with the write that B2 formed in the previous cycle (valid low when B2
  wrote nothing), W1 and W2 with the two before it.
- The matches of B2 are registered in B1: B1's word address against B2's, W's
  and W1's. B2 takes W's word when its match is set, else W1's, else W2's, else
  the captured read data. The youngest write wins when several match.
- The hit test (valid, equal tag, equal offset) applies to the chosen word,
  forwarded or read.
- A hit writes the word with count plus delta, saturated at 1,023. A free word
  is written as {1, tag, offset, delta}. A probe miss or a drop writes nothing.
- A probe miss at offset 0 to 2 is in B0 in the next cycle at word address plus
  one (modulo 512) with offset plus one, and the queue is not popped in that
  cycle. A miss at offset 3 adds the delta to ``PROBE_DROPS``.
- Re-entry through the back of the queue also passes the bank model, but that
  place is not covered by a credit, so re-entry stays ahead of the queue.
- No collision logic is needed at the SRAM. W2 covers every read that meets a
  write of its word on the same edge.

Update file:

- Drain select uses registered state only, one cycle ahead of the drain. The
  credit that it sees is the register less this cycle's fires, plus this
  cycle's return. Port 0 takes the oldest eligible entry, and port 1 the next
  eligible entry, of another bank or of the same bank when it has two
  credits. An entry whose bank has no credit is passed over.
- A selected entry fires in the next cycle and leaves with the count that it
  holds then, so a hit in the cycle of its selection is carried. A firing entry
  is left out of the compare. A lane key equal to its key is a miss and
  allocates a new entry (count 1, or 2 when both lanes carry it).
- Allocation takes only entries that were free at the start of the cycle.
  Lane 0 loads the lowest free entry and lane 1 the highest, so two entries
  must be free whenever both lanes are taken.
- The room flag is a flop. It is set for cycle n+1 when the entries free at the
  start of cycle n, less the lane keys that the file takes in cycle n, are
  fewer than 2. While it is set, D0 to L5 hold and the file takes no keys.
- Each bank's credit counter resets to the queue depth. It is debited by the
  number of entries firing to that bank in the cycle (0, 1 or 2) and credited
  by one when the router's return register, loaded from the bank's, is set.

The plan's room flag (architecture plan, section Lane) is raised while the
free entries still cover every detection in D0 to L5. That is safe, but with the
stages holding together only the pair that reaches the file in the cycle after
the flag is formed needs an entry (design review, DR-18).

Scenarios
---------

Each counterexample is a bench case at the ports, and case 6 comes from a
cover. Voxels are given as (x, y, z), all in bank 0:

======== ========== ===== ==== ====
voxel    key        tag   bank home
======== ========== ===== ==== ====
A        (0, 0, 0)  0     0    0
X        (1, 0, 0)  0     0    1
P        (0, 8, 0)  1     0    1
C        (1, 8, 0)  1     0    0
Y        (2, 0, 0)  0     0    2
Z        (3, 0, 0)  0     0    3
======== ========== ===== ==== ====

Beats are taken in consecutive cycles, so they reach L5 in consecutive cycles.
The cases assume an idle file and idle banks and threshold 1 for layer 0. A
key in L5 in cycle t then has its entry selected in t+1, and the update fires
in t+2, is in R1 in t+3, in R2 in t+4, in the queue in t+5 and in B0 in t+6.

1. Tag shared at a different offset. One hit each on P, A and C on lane 0,
   twelve beats apart in that order. C finds A in word 0 and probes word 1,
   which holds P with C's tag at offset 0 while C's probe offset is 1, so C
   must take word 2. Expected: P, A and C each with count 1. Without the
   offset in the hit test, C takes P's word, P is never emitted and C is
   emitted with 2 (design review, DR-1).

2. Read on the write's own edge. A on lane 0 in beats 0 and 3, nothing in
   beats 1 and 2. The two updates reach B0 three cycles apart, so the second
   read latches on the edge at which the first write does, and only W2 holds
   A's word. Expected: A 2. With the plan's two forward registers the
   undefined read data decides, and A loses a hit or takes two words
   (DR-17).

3. Two cycles apart. A on lane 0 in beats 0 and 2. The second key reaches
   the file in the cycle in which A's entry fires, so it allocates a new entry,
   and the updates reach B0 two cycles apart (W1). Expected: A 2. A second
   case with A on both lanes in beat 2 expects A 3. If the firing entry took
   the hit, it would be lost (DR-19).

4. One cycle apart. X on lane 0 and P on lane 1 in one beat. Both drain in one
   cycle and reach B0 back to back, and P must find X's new word 1 in W and
   probe to word 2. Expected: X 1, P 1. A on lane 0 and C on lane 0 in the
   next beat give the same case on word 0. Without W, X or A is overwritten.

5. Younger write first. Y on lane 0 and Z on lane 1 in beat 0, then A on lane
   0 in beats 1, 3 and 5. Y and Z leave one update waiting in the queue, so
   A's updates reach B0 in cycles n, n+1 and n+3, and the third finds A's
   word in W1 with count 2 and in W2 with count 1. Expected: A 3, Y 1, Z 1.
   With the oldest match first, A 2. The second update of A needs W.

6. Hit in the cycle of selection. A on lane 0 in beats 0 and 1. The second key
   meets A's entry in the cycle in which it is selected and merges, and one
   update of count 2 drains. Expected: A 2.

7. Room flag and credits. In each of 40 consecutive beats, (4i, 0, 0) on lane
   0 and (4i + 1, 8, 0) on lane 1, for i from 0 to 39. The two voxels of a beat
   share home word 4i, so the second probes word 4i + 1 and re-enters B0, and
   bank 0 then pops less than once a cycle. The file fills, the flag must hold
   the lanes, and the credits of bank 0 run out with two of its entries
   waiting. Expected: 80 voxels with count 1 and no drop. A flag formed from
   the free entries alone, a second drain to a bank with one credit and a
   select on the credit register alone each lose voxels. A burst that bank 0
   takes at one update a cycle does not show the two credit faults, because the
   update sent beyond the credits never meets a full queue.

8. Single hit. A once on lane 0. Expected: A 1. A select that may take a
   firing entry drains it twice and gives A 2.

The cycle figures above were confirmed in simulation of ``vox_update_file``,
``vox_drain_router`` and eight ``vox_bank`` with the bench's SRAM model,
driven at L5. With the RTL every case gives the expected counts for eight
seeds, and each change named in a case, made in a copy of the RTL, fails it.
That simulation was run once and is not part of the repository.
