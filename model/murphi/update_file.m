const
  ENTRIES: 3;          -- update file entries
  LANES:   2;
  PORTS:   2;          -- drain ports
  BANKS:   2;
  KEYS:    3;          -- voxels 0 and 1 in bank 0, voxel 2 in bank 1
  STAGES:  1;          -- L5 only, the earlier lane stages hold with it
  DEPTH:   3;          -- input queue places per bank, 6 in the RTL
  OFFERS:  6;          -- keys offered by the lanes in one run

type
  entry_index_t: 0..ENTRIES-1;
  entry_fill_t:  0..ENTRIES;
  lane_t:        0..LANES-1;
  port_t:        0..PORTS-1;
  bank_t:        0..BANKS-1;
  key_t:         0..KEYS-1;
  stage_index_t: 0..STAGES-1;
  place_t:       0..DEPTH-1;
  queue_fill_t:  0..DEPTH;
  count_t:       0..OFFERS;

  entry_t: record
    valid:    boolean;
    key:      key_t;
    count:    count_t;
    draining: boolean;   -- fire register, set by the select of the last cycle
  end;

  update_t: record
    valid: boolean;
    key:   key_t;
    count: count_t;
  end;

  lane_slot_t: record
    valid: boolean;
    key:   key_t;
  end;

var
  file:      array [entry_index_t] of entry_t;  -- oldest first, packed
  stage:     array [stage_index_t] of array [lane_t] of lane_slot_t;
  stall:     boolean;                           -- registered room flag
  credit:    array [bank_t] of queue_fill_t;
  r1:        array [port_t] of update_t;
  r2:        array [port_t] of update_t;
  queue:     array [bank_t] of array [place_t] of update_t;
  fill:      array [bank_t] of queue_fill_t;
  returned:  array [bank_t] of boolean;         -- credit return register in the bank
  returning: array [bank_t] of boolean;         -- its copy in the router, seen by the file
  empty:     boolean;                           -- registered empty flag of the file
  offered:   count_t;
  hits:      array [key_t] of count_t;          -- keys offered per voxel
  delivered: array [key_t] of count_t;          -- counts popped by the banks

function bank_of(k: key_t): bank_t;
begin
  if k = 2 then
    return 1;
  end;
  return 0;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_update(var u: update_t);
begin
  undefine u;
  u.valid := false;
end;

procedure clear_slot(var s: lane_slot_t);
begin
  undefine s;
  s.valid := false;
end;

function valid_entries(): entry_fill_t;
var n: entry_fill_t;
begin
  n := 0;
  for i: entry_index_t do
    if file[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- DRAIN SELECT
-- Formed from registered state only. The credit seen is the one left after
-- this cycle's fires and with this cycle's return, so a selected entry is
-- paid for when it fires in the next cycle.

function firing(b: bank_t): 0..PORTS;
var n: 0..PORTS;
begin
  n := 0;
  for i: entry_index_t do
    if file[i].valid & file[i].draining & bank_of(file[i].key) = b then
      n := n + 1;
    end;
  end;
  return n;
end;

function credit_after(b: bank_t): queue_fill_t;
begin
  return credit[b] - firing(b) + (returning[b] ? 1 : 0);
end;

function waiting(i: entry_index_t): boolean;
begin
  return file[i].valid & !file[i].draining;
end;

function eligible(i: entry_index_t): boolean;
begin
  return waiting(i) & credit_after(bank_of(file[i].key)) >= 1;
end;

-- An entry behind an older waiting entry of its own bank needs two credits
function effective(i: entry_index_t): boolean;
begin
  if !waiting(i) then
    return false;
  end;
  if exists j: entry_index_t do
       j < i & waiting(j) & bank_of(file[j].key) = bank_of(file[i].key)
     end then
    return credit_after(bank_of(file[i].key)) >= 2;
  end;
  return credit_after(bank_of(file[i].key)) >= 1;
end;

function older_effective(i: entry_index_t): entry_fill_t;
var n: entry_fill_t;
begin
  n := 0;
  for j: entry_index_t do
    if j < i & effective(j) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Port 0 takes the oldest eligible entry, port 1 the effective entry with
-- exactly one older effective entry
function selected(p: port_t): entry_fill_t;
begin
  for i: entry_index_t do
    if p = 0 & eligible(i)
       & !(exists j: entry_index_t do j < i & eligible(j) end) then
      return i;
    end;
    if p = 1 & effective(i) & older_effective(i) = 1 then
      return i;
    end;
  end;
  return ENTRIES;
end;

-- CHECK HELPERS

function entry_count(e: entry_t; k: key_t): count_t;
begin
  if e.valid & e.key = k then
    return e.count;
  end;
  return 0;
end;

function update_count(u: update_t; k: key_t): count_t;
begin
  if u.valid & u.key = k then
    return u.count;
  end;
  return 0;
end;

function accounted(k: key_t): 0..4*OFFERS;
var n: 0..4*OFFERS;
begin
  n := delivered[k];
  for i: entry_index_t do
    n := n + entry_count(file[i], k);
  end;
  for s: stage_index_t do
    for l: lane_t do
      if stage[s][l].valid & stage[s][l].key = k then
        n := n + 1;
      end;
    end;
  end;
  for p: port_t do
    n := n + update_count(r1[p], k) + update_count(r2[p], k);
  end;
  for b: bank_t do
    for i: place_t do
      if i < fill[b] then
        n := n + update_count(queue[b][i], k);
      end;
    end;
  end;
  return n;
end;

function entries_of(k: key_t): entry_fill_t;
var n: entry_fill_t;
begin
  n := 0;
  for i: entry_index_t do
    if file[i].valid & file[i].key = k then
      n := n + 1;
    end;
  end;
  return n;
end;

function credits_out(b: bank_t): 0..4*DEPTH;
var n: 0..4*DEPTH;
begin
  n := fill[b];
  if returned[b] then
    n := n + 1;
  end;
  if returning[b] then
    n := n + 1;
  end;
  for p: port_t do
    if r1[p].valid & bank_of(r1[p].key) = b then
      n := n + 1;
    end;
    if r2[p].valid & bank_of(r2[p].key) = b then
      n := n + 1;
    end;
  end;
  return n;
end;

function arriving_key(l: lane_t; k: key_t): boolean;
begin
  return !stall & stage[STAGES - 1][l].valid & stage[STAGES - 1][l].key = k;
end;

function idle(): boolean;
begin
  return valid_entries() = 0
       & (forall s: stage_index_t do forall l: lane_t do !stage[s][l].valid end end)
       & (forall p: port_t do !r1[p].valid & !r2[p].valid end)
       & (forall b: bank_t do fill[b] = 0 end);
end;

-- START

startstate "reset"
begin
  for i: entry_index_t do
    clear_entry(file[i]);
  end;
  for s: stage_index_t do
    for l: lane_t do
      clear_slot(stage[s][l]);
    end;
  end;
  stall := false;
  for p: port_t do
    clear_update(r1[p]);
    clear_update(r2[p]);
  end;
  for b: bank_t do
    credit[b] := DEPTH;
    for i: place_t do
      clear_update(queue[b][i]);
    end;
    fill[b] := 0;
    returned[b] := false;
    returning[b] := false;
  end;
  empty := true;
  offered := 0;
  for k: key_t do
    hits[k] := 0;
    delivered[k] := 0;
  end;
end;

-- CLOCK EDGE
-- One firing is one rising edge of clk. offer = KEYS means the lane offers
-- nothing, and pop asks bank b to take the head of its queue in this cycle.

ruleset offer0: 0..KEYS; offer1: 0..KEYS; pop0: boolean; pop1: boolean do
  rule "clock"
    (offer0 = KEYS | (!stall & offered < OFFERS))
    & (offer1 = KEYS | (!stall & offered + (offer0 = KEYS ? 0 : 1) < OFFERS))
    & (!pop0 | fill[0] > 0)
    & (!pop1 | fill[1] > 0)
  ==>
  var
    drained:   array [port_t] of update_t;
    ports:     0..PORTS;
    next_credit: array [bank_t] of queue_fill_t;
    pick:      array [port_t] of entry_fill_t;
    arriving:  array [lane_t] of lane_slot_t;
    merged:    array [lane_t] of boolean;
    next_file: array [entry_index_t] of entry_t;
    kept:      entry_fill_t;
    free:      entry_fill_t;
    holding:   boolean;
    popped:    array [bank_t] of boolean;
    head:      update_t;
  begin
    -- DRAIN PORTS
    -- The entries fired by the last select leave with the count they hold
    -- now, oldest on port 0.
    for p: port_t do
      clear_update(drained[p]);
    end;
    ports := 0;
    for i: entry_index_t do
      if file[i].valid & file[i].draining then
        drained[ports].valid := true;
        drained[ports].key := file[i].key;
        drained[ports].count := file[i].count;
        ports := ports + 1;
      end;
    end;

    -- DRAIN SELECT FOR THE NEXT CYCLE
    for b: bank_t do
      next_credit[b] := credit_after(b);
    end;
    for p: port_t do
      pick[p] := selected(p);
    end;

    -- SEARCH AND MERGE
    -- A firing entry is left out of the compare, so a key that matches it
    -- allocates a new entry. An entry selected in this cycle still merges.
    holding := stall;
    for l: lane_t do
      if !holding then
        arriving[l] := stage[STAGES - 1][l];
      else
        clear_slot(arriving[l]);
      end;
      merged[l] := false;
    end;

    for i: entry_index_t do
      if file[i].valid & !file[i].draining then
        for l: lane_t do
          if arriving[l].valid & arriving[l].key = file[i].key then
            file[i].count := file[i].count + 1;
            merged[l] := true;
          end;
        end;
      end;
    end;

    -- both lanes on one new voxel take one entry with count two
    if arriving[0].valid & arriving[1].valid & arriving[0].key = arriving[1].key
       & !merged[0] then
      merged[1] := true;
    end;

    -- NEXT FILE
    -- Fired entries leave, the selected ones are marked to fire, and new
    -- entries go in behind as the youngest, lane 0 first.
    free := ENTRIES - valid_entries();
    kept := 0;
    for i: entry_index_t do
      clear_entry(next_file[i]);
    end;
    for i: entry_index_t do
      if file[i].valid & !file[i].draining then
        next_file[kept] := file[i];
        next_file[kept].draining := (pick[0] = i | pick[1] = i);
        kept := kept + 1;
      end;
    end;

    -- Lane 0 loads the lowest free entry and lane 1 the highest whenever
    -- they are taken, hit or not, and an allocation sets the valid bit. The
    -- two loads meet when a single entry is free and both lanes are taken.
    if arriving[0].valid & !merged[0] then
      assert free >= 1 "update file overflow on lane 0, a detection is lost";
      next_file[kept].valid := true;
      next_file[kept].key := arriving[0].key;
      next_file[kept].count := (arriving[1].valid & arriving[1].key = arriving[0].key) ? 2 : 1;
      next_file[kept].draining := false;
      kept := kept + 1;
    end;
    if arriving[1].valid & !merged[1] then
      assert free >= 1 & (!arriving[0].valid | free >= 2)
             "update file overflow on lane 1, a detection is lost";
      next_file[kept].valid := true;
      next_file[kept].key := arriving[1].key;
      next_file[kept].count := 1;
      next_file[kept].draining := false;
      kept := kept + 1;
    end;

    -- EMPTY FLAG
    -- Set for the next cycle when no key is taken and every valid entry fires
    empty := !arriving[0].valid & !arriving[1].valid
           & forall i: entry_index_t do !file[i].valid | file[i].draining end;

    -- ROOM FLAG
    -- Raised for the next cycle when the entries free now, less the keys
    -- that the file takes in this cycle, cannot take two more. The free
    -- count saturates at four as in the RTL.
    stall := (free > 4 ? 4 : free) < LANES + (arriving[0].valid ? 1 : 0) + (arriving[1].valid ? 1 : 0);
    file := next_file;

    -- LANE STAGES
    -- The stages and the transfer into the file hold together while the
    -- flag is high.
    if !holding then
      for s: stage_index_t do
        if s < STAGES - 1 then
          stage[STAGES - 1 - s] := stage[STAGES - 2 - s];
        end;
      end;
      for l: lane_t do
        clear_slot(stage[0][l]);
      end;
      if offer0 < KEYS then
        stage[0][0].valid := true;
        stage[0][0].key := offer0;
        offered := offered + 1;
        hits[offer0] := hits[offer0] + 1;
      end;
      if offer1 < KEYS then
        stage[0][1].valid := true;
        stage[0][1].key := offer1;
        offered := offered + 1;
        hits[offer1] := hits[offer1] + 1;
      end;
    end;

    -- BANK POP
    popped[0] := pop0;
    popped[1] := pop1;
    for b: bank_t do
      if popped[b] then
        head := queue[b][0];
        delivered[head.key] := delivered[head.key] + head.count;
        for i: place_t do
          if i < DEPTH - 1 then
            queue[b][i] := queue[b][i + 1];
          end;
        end;
        clear_update(queue[b][DEPTH - 1]);
        fill[b] := fill[b] - 1;
      end;
    end;

    -- QUEUE PUSH FROM R2, PORT 0 FIRST
    for p: port_t do
      if r2[p].valid then
        assert fill[bank_of(r2[p].key)] < DEPTH "bank input queue overflow";
        queue[bank_of(r2[p].key)][fill[bank_of(r2[p].key)]] := r2[p];
        fill[bank_of(r2[p].key)] := fill[bank_of(r2[p].key)] + 1;
      end;
    end;

    -- ROUTER
    r2 := r1;
    r1 := drained;

    -- CREDITS
    -- A pop loads the bank's return register, and the router registers it
    -- once more before the file sees it
    for b: bank_t do
      credit[b] := next_credit[b];
      returning[b] := returned[b];
      returned[b] := popped[b];
    end;
  end;
end;

-- INVARIANTS

invariant "no hit lost or counted twice"
  forall k: key_t do
    accounted(k) = hits[k]
  end;

invariant "a voxel has at most one entry"
  forall k: key_t do
    entries_of(k) <= 1
  end;

invariant "credits match the free queue places"
  forall b: bank_t do
    credit[b] <= DEPTH
    & credit[b] + credits_out(b) = DEPTH
  end;

invariant "a fire is covered by a credit"
  forall b: bank_t do
    firing(b) <= credit[b]
  end;

invariant "the empty flag is exact"
  empty = (valid_entries() = 0);

invariant "queue within its depth"
  forall b: bank_t do
    fill[b] <= DEPTH
  end;

liveness "every offered key reaches a bank"
  idle();

-- REACHABILITY

cover "the room flag is raised with a full last stage"
  stall & stage[STAGES - 1][0].valid & stage[STAGES - 1][1].valid;

cover "both drains go to one bank"
  r1[0].valid & r1[1].valid & bank_of(r1[0].key) = bank_of(r1[1].key);

cover "a queue is full"
  exists b: bank_t do
    fill[b] = DEPTH
  end;

cover "an entry counts three"
  exists i: entry_index_t do
    file[i].valid & file[i].count >= 3
  end;

cover "a voxel in the file and in R1"
  exists i: entry_index_t do
    file[i].valid & r1[0].valid & r1[0].key = file[i].key
  end;

cover "a key meets its entry in the cycle the entry is selected"
  exists i: entry_index_t do
    selected(0) = i & file[i].valid
    & exists l: lane_t do arriving_key(l, file[i].key) end
  end;

cover "a key meets its entry in the cycle the entry fires"
  exists i: entry_index_t do
    file[i].valid & file[i].draining
    & exists l: lane_t do arriving_key(l, file[i].key) end
  end;

cover "an entry without credit is passed over"
  exists i: entry_index_t do
    file[i].valid & !file[i].draining & !eligible(i)
    & selected(0) != ENTRIES & selected(0) > i
  end;
