const
  ENTRIES: 3;          -- update file entries
  LANES:   2;
  PORTS:   2;          -- drain ports
  BANKS:   2;
  KEYS:    3;          -- voxels 0 and 1 in bank 0, voxel 2 in bank 1
  STAGES:  2;          -- lane stages between intake and the file
  DEPTH:   2;          -- input queue places per bank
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
    valid: boolean;
    key:   key_t;
    count: count_t;
  end;

  lane_slot_t: record
    valid: boolean;
    key:   key_t;
  end;

var
  file:     array [entry_index_t] of entry_t;  -- oldest first, packed
  stage:    array [stage_index_t] of array [lane_t] of lane_slot_t;
  stall:    boolean;                            -- registered room flag
  credit:   array [bank_t] of queue_fill_t;
  r1:       array [port_t] of entry_t;
  r2:       array [port_t] of entry_t;
  queue:    array [bank_t] of array [place_t] of entry_t;
  fill:     array [bank_t] of queue_fill_t;
  returned: array [bank_t] of boolean;          -- credit return register
  offered:  count_t;
  hits:     array [key_t] of count_t;           -- keys offered per voxel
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

-- CHECK HELPERS

function entry_count(e: entry_t; k: key_t): count_t;
begin
  if e.valid & e.key = k then
    return e.count;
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
    n := n + entry_count(r1[p], k) + entry_count(r2[p], k);
  end;
  for b: bank_t do
    for i: place_t do
      if i < fill[b] then
        n := n + entry_count(queue[b][i], k);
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
    clear_entry(r1[p]);
    clear_entry(r2[p]);
  end;
  for b: bank_t do
    credit[b] := DEPTH;
    for i: place_t do
      clear_entry(queue[b][i]);
    end;
    fill[b] := 0;
    returned[b] := false;
  end;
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
    draining:  array [entry_index_t] of boolean;
    available: array [bank_t] of queue_fill_t;
    drained:   array [port_t] of entry_t;
    ports:     0..PORTS;
    arriving:  array [lane_t] of lane_slot_t;
    merged:    array [lane_t] of boolean;
    next_file: array [entry_index_t] of entry_t;
    kept:      entry_fill_t;
    free:      entry_fill_t;
    taken:     0..LANES;
    holding:   boolean;
    popped:    array [bank_t] of boolean;
    new_entry: entry_t;
    head:      entry_t;
  begin
    -- DRAIN SELECT
    -- Oldest first, each against a credit of its own bank. An entry whose
    -- bank has no credit is passed over, so one held bank never blocks
    -- the drain of another.
    for b: bank_t do
      available[b] := credit[b];
    end;
    for p: port_t do
      clear_entry(drained[p]);
    end;
    ports := 0;
    for i: entry_index_t do
      draining[i] := false;
      if file[i].valid & ports < PORTS & available[bank_of(file[i].key)] > 0 then
        draining[i] := true;
        available[bank_of(file[i].key)] := available[bank_of(file[i].key)] - 1;
        drained[ports] := file[i];
        ports := ports + 1;
      end;
    end;

    -- SEARCH AND MERGE
    -- An entry selected for drain in this cycle is left out of the compare,
    -- so a key that matches it allocates a new entry. The entry leaves with
    -- the count it held at the start of the cycle.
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
      if file[i].valid & !draining[i] then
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
      new_entry.valid := true;
      new_entry.key := arriving[0].key;
      new_entry.count := 2;
    else
      clear_entry(new_entry);
    end;

    -- allocation only into entries free at the start of the cycle
    free := ENTRIES - valid_entries();
    taken := 0;
    kept := 0;
    for i: entry_index_t do
      clear_entry(next_file[i]);
    end;
    for i: entry_index_t do
      if file[i].valid & !draining[i] then
        next_file[kept] := file[i];
        kept := kept + 1;
      end;
    end;
    for l: lane_t do
      if arriving[l].valid & !merged[l] then
        assert taken < free "update file overflow, a detection is lost";
        taken := taken + 1;
        if l = 0 & new_entry.valid then
          next_file[kept] := new_entry;
        else
          next_file[kept].valid := true;
          next_file[kept].key := arriving[l].key;
          next_file[kept].count := 1;
        end;
        kept := kept + 1;
      end;
    end;

    -- ROOM FLAG
    -- Raised for the next cycle when the entries free now, less the keys
    -- that the file takes in this cycle, cannot take two more. It is formed
    -- from registered state only.
    stall := free < LANES + (arriving[0].valid ? 1 : 0) + (arriving[1].valid ? 1 : 0);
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
        clear_entry(queue[b][DEPTH - 1]);
        fill[b] := fill[b] - 1;
      end;
    end;

    -- QUEUE PUSH FROM R2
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
    for b: bank_t do
      credit[b] := available[b] + (returned[b] ? 1 : 0);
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
