const
  WORDS:     4;        -- bank size, addresses wrap modulo WORDS
  PROBES:    4;        -- home word plus three more
  SATURATE:  3;        -- stands for 1,023
  MAX_DELTA: 2;        -- largest count carried by one update
  UPDATES:   4;        -- updates issued by the environment in one run
  PUSHES:    2;        -- drain ports, both may push in one cycle
  QUEUE:     2;        -- input queue places
  ACTIVE:    3;        -- voxels that receive updates
  VOXELS:    6;        -- active voxels plus three background voxels

type
  address_t: 0..WORDS-1;
  offset_t:  0..PROBES-1;
  tag_t:     0..1;
  count_t:   0..SATURATE;
  delta_t:   1..MAX_DELTA;
  voxel_t:   0..VOXELS-1;
  total_t:   0..UPDATES*MAX_DELTA;
  issued_t:  0..UPDATES;
  fill_t:    0..QUEUE;
  source_t:  0..2;     -- W, W1, W2

  word_t: record
    valid:  boolean;
    tag:    tag_t;
    offset: offset_t;
    count:  count_t;
  end;

  request_t: record
    valid:   boolean;
    address: address_t;
    tag:     tag_t;
    offset:  offset_t;
    delta:   delta_t;
    voxel:   voxel_t;  -- model only, never read by the pipeline
  end;

  -- B1 holds the request and the SRAM output
  read_t: record
    request: request_t;
    data:    word_t;
  end;

  -- B2 holds the request, the captured read word and the address matches
  -- against W, W1 and W2 that were formed in B1
  compare_t: record
    request: request_t;
    data:    word_t;
    forward: array [source_t] of boolean;
  end;

  write_t: record
    valid:   boolean;
    address: address_t;
    data:    word_t;
  end;

  -- W2 keeps no address, its match is formed from W1's in B1
  last_write_t: record
    valid: boolean;
    data:  word_t;
  end;

var
  memory:     array [address_t] of word_t;
  queue:      array [fill_t] of request_t;  -- place QUEUE stays empty, it feeds the shift
  queue_fill: fill_t;
  b0:         request_t;
  b1:         read_t;
  b2:         compare_t;
  w:          write_t;       -- driven to the write port in this cycle, latched at the next edge
  w1:         write_t;       -- latched at the last edge
  w2:         last_write_t;  -- latched two edges ago, on the edge of B2's own read
  issued:     issued_t;
  hits:       array [voxel_t] of total_t;   -- counts issued per voxel
  dropped:    array [voxel_t] of total_t;   -- PROBE_DROPS per voxel

-- VOXEL TABLE
-- Voxels 0 and 1 are x neighbours with one tag and homes 0 and 1.
-- Voxel 2 has the other tag and home 0. Background voxel 3 + i has home
-- 1 + i and only sits in a word filled before the run.

function voxel_tag(v: voxel_t): tag_t;
begin
  switch v
    case 0, 1, 5: return 0;
  else
    return 1;
  end;
end;

function voxel_home(v: voxel_t): address_t;
begin
  switch v
    case 0, 2: return 0;
    case 1, 3: return 1;
    case 4:    return 2;
  else
    return 3;
  end;
end;

function wrap(a: 0..2*WORDS): address_t;
begin
  return a % WORDS;
end;

function holds(a: address_t; v: voxel_t): boolean;
begin
  return memory[a].valid
       & memory[a].tag = voxel_tag(v)
       & wrap(a + WORDS - memory[a].offset) = voxel_home(v);
end;

function add_saturate(a: count_t; b: delta_t): count_t;
begin
  if a + b > SATURATE then
    return SATURATE;
  end;
  return a + b;
end;

-- PIPELINE HELPERS

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_read(var s: read_t);
begin
  undefine s;
  s.request.valid := false;
end;

procedure clear_compare(var s: compare_t);
begin
  undefine s;
  s.request.valid := false;
end;

procedure clear_write(var x: write_t);
begin
  undefine x;
  x.valid := false;
end;

procedure push(r: request_t);
begin
  assert queue_fill < QUEUE "input queue overflow";
  queue[queue_fill] := r;
  queue_fill := queue_fill + 1;
end;

procedure pop(var r: request_t);
begin
  r := queue[0];
  for i: fill_t do
    if i < QUEUE then
      queue[i] := queue[i + 1];
    end;
  end;
  clear_request(queue[QUEUE - 1]);
  clear_request(queue[QUEUE]);
  queue_fill := queue_fill - 1;
end;

procedure issue(v: voxel_t; d: delta_t);
var r: request_t;
begin
  r.valid := true;
  r.address := voxel_home(v);
  r.tag := voxel_tag(v);
  r.offset := 0;
  r.delta := d;
  r.voxel := v;
  push(r);
  issued := issued + 1;
  hits[v] := hits[v] + d;
end;

-- CHECK HELPERS

function words_held(v: voxel_t): 0..WORDS;
var n: 0..WORDS;
begin
  n := 0;
  for a: address_t do
    if holds(a, v) then
      n := n + 1;
    end;
  end;
  return n;
end;

function stored(v: voxel_t): count_t;
begin
  for a: address_t do
    if holds(a, v) then
      return memory[a].count;
    end;
  end;
  return 0;
end;

function request_delta(r: request_t; v: voxel_t): total_t;
begin
  if r.valid & r.voxel = v then
    return r.delta;
  end;
  return 0;
end;

-- B2's write sits in W for one cycle before the SRAM latches it, so the
-- table shows it only once it has moved on to W1
function write_pending(v: voxel_t): boolean;
begin
  return w.valid
       & w.data.tag = voxel_tag(v)
       & wrap(w.address + WORDS - w.data.offset) = voxel_home(v);
end;

function in_flight(v: voxel_t): total_t;
var n: total_t;
begin
  n := request_delta(b0, v) + request_delta(b1.request, v) + request_delta(b2.request, v);
  for i: fill_t do
    if i < queue_fill then
      n := n + request_delta(queue[i], v);
    end;
  end;
  return n;
end;

function settled(v: voxel_t): count_t;
begin
  if write_pending(v) then
    return w.data.count;
  end;
  return stored(v);
end;

function request_consistent(r: request_t): boolean;
begin
  return !r.valid
       | (r.tag = voxel_tag(r.voxel)
          & r.address = wrap(voxel_home(r.voxel) + r.offset));
end;

function pipeline_empty(): boolean;
begin
  return queue_fill = 0 & !b0.valid & !b1.request.valid & !b2.request.valid
       & !w.valid & !w1.valid & !w2.valid;
end;

-- START

-- Each of words 1 to 3 starts free or held by a background voxel with one
-- hit, as if written earlier in the window. Word 3's voxel shares the tag of
-- voxels 0 and 1 at offset 0, so a probe at offset 3 meets a tag match with
-- the wrong offset.
ruleset fill: 0..7 do
  startstate "reset"
  begin
    for a: address_t do
      undefine memory[a];
      memory[a].valid := false;
    end;
    for v: voxel_t do
      hits[v] := 0;
      dropped[v] := 0;
    end;
    for i: 0..2 do
      if ((fill >> i) & 1) = 1 then
        memory[i + 1].valid  := true;
        memory[i + 1].tag    := voxel_tag(i + 3);
        memory[i + 1].offset := 0;
        memory[i + 1].count  := 1;
        hits[i + 3] := 1;
      end;
    end;
    for i: fill_t do
      clear_request(queue[i]);
    end;
    queue_fill := 0;
    clear_request(b0);
    clear_read(b1);
    clear_compare(b2);
    clear_write(w);
    clear_write(w1);
    undefine w2;
    w2.valid := false;
    issued := 0;
  end;
end;

-- CLOCK EDGE
-- One firing is one rising edge of clk. first and second are the updates
-- pushed by the two drain ports at this edge, ACTIVE meaning none. A single
-- push is always given as the first, since the queue takes port 1 alone
-- like port 0.

ruleset first: 0..ACTIVE; first_delta: delta_t; second: 0..ACTIVE; second_delta: delta_t do
  rule "clock"
    (first = ACTIVE & first_delta = 1 & second = ACTIVE & second_delta = 1)
    | (first < ACTIVE & issued < UPDATES & queue_fill < QUEUE
       & second = ACTIVE & second_delta = 1)
    | (first < ACTIVE & second < ACTIVE & PUSHES = 2
       & issued + 1 < UPDATES & queue_fill + 1 < QUEUE)
  ==>
  var
    word:    word_t;
    written: write_t;
    again:   request_t;
    read:    read_t;
    matches: array [source_t] of boolean;
  begin
    clear_write(written);
    clear_request(again);

    -- B2 compare, youngest write first
    if b2.request.valid then
      if w.valid & b2.forward[0] then
        word := w.data;
      elsif w1.valid & b2.forward[1] then
        word := w1.data;
      elsif w2.valid & b2.forward[2] then
        word := w2.data;
      else
        -- a word read on the edge of its own write stays undefined here,
        -- so any decision taken on it stops the check
        word := b2.data;
      end;

      if !word.valid then
        written.valid := true;
        written.address := b2.request.address;
        written.data.valid := true;
        written.data.tag := b2.request.tag;
        written.data.offset := b2.request.offset;
        written.data.count := add_saturate(0, b2.request.delta);
      elsif word.tag = b2.request.tag & word.offset = b2.request.offset then
        written.valid := true;
        written.address := b2.request.address;
        written.data := word;
        written.data.count := add_saturate(word.count, b2.request.delta);
      elsif b2.request.offset = PROBES - 1 then
        dropped[b2.request.voxel] := dropped[b2.request.voxel] + b2.request.delta;
      else
        again := b2.request;
        again.address := wrap(b2.request.address + 1);
        again.offset := b2.request.offset + 1;
      end;
    end;

    -- Forward matches for B1, formed against B2 and W, which become W and
    -- W1 at this edge, and against W1, which becomes W2
    for s: source_t do
      matches[s] := false;
    end;
    if b1.request.valid then
      matches[0] := b2.request.valid & b2.request.address = b1.request.address;
      matches[1] := w.valid & w.address = b1.request.address;
      matches[2] := w1.valid & w1.address = b1.request.address;
    end;

    -- SRAM edge, B0 read and W write
    clear_read(read);
    if b0.valid then
      read.request := b0;
      if !(w.valid & w.address = b0.address) then
        read.data := memory[b0.address];
      end;
    end;

    if w.valid then
      memory[w.address] := w.data;
    end;

    -- Shift
    w2.valid := w1.valid;
    if w1.valid then
      w2.data := w1.data;
    else
      undefine w2.data;
    end;
    w1 := w;
    w := written;

    if b1.request.valid then
      b2.request := b1.request;
      b2.data := b1.data;
      b2.forward := matches;
    else
      clear_compare(b2);
    end;
    b1 := read;

    -- B0 load, re-entry ahead of the queue
    if again.valid then
      b0 := again;
    elsif queue_fill > 0 then
      pop(b0);
    else
      clear_request(b0);
    end;

    -- Queue push, port 0 first
    if first < ACTIVE then
      issue(first, first_delta);
    end;
    if second < ACTIVE then
      issue(second, second_delta);
    end;
  end;
end;

-- INVARIANTS

invariant "no hit lost or counted twice"
  forall v: voxel_t do
    hits[v] >= in_flight(v) + dropped[v]
    & settled(v) = (hits[v] - in_flight(v) - dropped[v] > SATURATE
                    ? SATURATE
                    : hits[v] - in_flight(v) - dropped[v])
  end;

invariant "a voxel holds at most one word"
  forall v: voxel_t do
    words_held(v) <= 1
  end;

invariant "every stored word belongs to a known voxel"
  forall a: address_t do
    !memory[a].valid
    | exists v: voxel_t do
        holds(a, v)
      end
  end;

invariant "a voxel is counted in full or dropped in full"
  forall v: voxel_t do
    dropped[v] = 0 | (words_held(v) = 0 & !write_pending(v))
  end;

invariant "a drop only after four words of other voxels"
  forall v: voxel_t do
    dropped[v] = 0
    | forall i: offset_t do
        memory[wrap(voxel_home(v) + i)].valid
        & !holds(wrap(voxel_home(v) + i), v)
      end
  end;

invariant "requests address their probe word"
  request_consistent(b0)
  & request_consistent(b1.request)
  & request_consistent(b2.request)
  & forall i: fill_t do
      i >= queue_fill | request_consistent(queue[i])
    end;

liveness "every update is written or dropped"
  pipeline_empty();

-- REACHABILITY

cover "a read meets its own edge's write"
  b2.request.valid & isundefined(b2.data.valid);

cover "two updates of one voxel in B1 and B2"
  b1.request.valid & b2.request.valid & b1.request.voxel = b2.request.voxel;

cover "B2 matches W, W1 and W2 at once"
  b2.request.valid & w.valid & w1.valid & w2.valid
  & b2.forward[0] & b2.forward[1] & b2.forward[2];

cover "both drain ports push in one cycle"
  queue_fill = 2 & !b0.valid;

cover "a voxel at offset 1 in its neighbour's home word"
  holds(1, 0) & words_held(1) = 1;

cover "a probe wraps past the last word"
  b0.valid & b0.offset > 0 & b0.address < voxel_home(b0.voxel);

cover "a count saturates"
  exists a: address_t do
    memory[a].valid & memory[a].count = SATURATE
  end;

cover "an update is dropped"
  exists v: voxel_t do
    dropped[v] > 0
  end;
