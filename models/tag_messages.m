-- messages of the source-cache tag protocol
--
-- Processes: the tag unit, the context engine, the fetch unit and the
-- resampler, each taking atomic steps in any order. Messages: miss request
-- (tag unit to fetch unit), credit (back), coordinate transfer (skid buffer to
-- resampler), swap request, save, restore with swap done (tag unit and
-- context engine), and rst_n, which resets every process of the clk domain
-- but leaves the snapshot memory and the cache lines as they were. A message
-- that its receiver does not expect in its state is an error. The cache lines
-- are the ways of one set, so a line number is a way number.
--
-- The data check follows one watched coordinate at a time, chosen when its
-- group is taken and none is in flight. Watching changes no behaviour, so a
-- coordinate that reads a wrong line is found in the trace that watches it.

const
  LANES: 1;
  WAYS: 2;
  BLOCKS: 2;
  VIEWS: 2;
  CREDITS: 2;
  SKID_DEPTH: 2;
  RESAMPLER_DEPTH: 1;

  -- each switch set to false gives a bad variant that must fail
  SKID_EXCLUSION: true;
  SAVED_BITS: true;
  OWNER_CHECK: true;
  FRAME_CLEAR: true;

type
  lane_t: 0..LANES-1;
  watch_t: 0..LANES;
  way_t: 0..WAYS-1;
  block_t: scalarset(BLOCKS);
  view_t: 0..VIEWS-1;
  credit_t: 0..CREDITS;
  skid_index_t: 0..SKID_DEPTH-1;
  skid_count_t: 0..SKID_DEPTH;
  rq_index_t: 0..RESAMPLER_DEPTH-1;
  rq_count_t: 0..RESAMPLER_DEPTH;

  tag_state_t: enum { T_IDLE, T_LOOKUP, T_SWAP };
  context_state_t: enum { C_IDLE, C_SAVE, C_RESTORE };
  -- a line's refill: requested and not written, or written with its credit
  -- message in flight
  refill_state_t: enum { R_NONE, R_PENDING, R_CREDITED };

  lane_mask_t: array [lane_t] of boolean;

  entry_t: record
    valid: boolean;
    tag: block_t;
  end;

  table_t: array [way_t] of entry_t;

  -- the frame of a fill is kept relative: a frame start of a view marks every
  -- fill of that view stale
  fill_t: record
    view: view_t;
    stale: boolean;
    block: block_t;
  end;

  coord_group_t: record
    line: array [lane_t] of way_t;
    wait: lane_mask_t;
    watch: watch_t;
  end;

  refill_t: record
    state: refill_state_t;
    fill: fill_t;
    barrier: rq_count_t;
  end;

var
  -- tag unit
  tag_state: tag_state_t;
  running: boolean;
  view: view_t;
  frame_start: boolean;
  group: array [lane_t] of block_t;
  group_watch: watch_t;
  watched: boolean;
  watched_fill: fill_t;
  tags: table_t;
  busy: array [way_t] of boolean;
  owner: array [way_t] of view_t;
  plru: way_t;
  credits: credit_t;

  -- context engine and its snapshot memory
  context_state: context_state_t;
  loaded_valid: boolean;
  loaded: view_t;
  incoming: view_t;
  incoming_frame_start: boolean;
  saved: array [view_t] of boolean;
  snapshot: array [view_t] of table_t;
  restore_valid: boolean;
  restore: table_t;

  -- coordinate skid buffer and resampler
  skid_count: skid_count_t;
  skid: array [skid_index_t] of coord_group_t;
  rq_count: rq_count_t;
  rq: array [rq_index_t] of coord_group_t;
  data: array [way_t] of fill_t;

  -- fetch unit and the link
  refill: array [way_t] of refill_t;

function hits(l: lane_t; w: way_t): boolean;
begin
  return tags[w].valid & tags[w].tag = group[l] & owner[w] = view;
end;

function lane_hits(l: lane_t): boolean;
begin
  return exists w: way_t do hits(l, w) end;
end;

function hit_way(l: lane_t): way_t;
begin
  for w: way_t do
    if hits(l, w) then return w; end;
  end;
  error "hit_way without a hit";
  return 0;
end;

function named_by_skid(w: way_t): boolean;
begin
  return exists i: skid_index_t do
    i < skid_count & exists l: lane_t do skid[i].line[l] = w end
  end;
end;

function candidate(w: way_t): boolean;
begin
  return !busy[w]
       & !(exists l: lane_t do hits(l, w) end)
       & !(SKID_EXCLUSION & named_by_skid(w));
end;

function choose_victim(): way_t;
begin
  if candidate(plru) then return plru; end;
  for w: way_t do
    if candidate(w) then return w; end;
  end;
  error "no victim";
  return 0;
end;

procedure clear_valid();
begin
  for w: way_t do
    tags[w].valid := false;
    undefine tags[w].tag;
  end;
end;

-- the clk domain after rst_n; the snapshot memory and cache lines keep their contents
procedure reset_core();
begin
  tag_state := T_IDLE;
  running := false;
  undefine view;
  frame_start := false;
  undefine group;
  group_watch := LANES;
  watched := false;
  undefine watched_fill;
  clear_valid();
  for w: way_t do
    busy[w] := false;
    owner[w] := 0;
    undefine refill[w];
    refill[w].state := R_NONE;
  end;
  plru := 0;
  credits := CREDITS;
  context_state := C_IDLE;
  loaded_valid := false;
  undefine loaded;
  undefine incoming;
  incoming_frame_start := false;
  for v: view_t do saved[v] := false; end;
  restore_valid := false;
  undefine restore;
  skid_count := 0;
  undefine skid;
  rq_count := 0;
  undefine rq;
end;

function busy_lines(): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if busy[w] then n := n + 1; end;
  end;
  return n;
end;

procedure frame_of_view_ends(v: view_t);
begin
  for w: way_t do
    if !isundefined(data[w].view) then
      if data[w].view = v then data[w].stale := true; end;
    end;
    if refill[w].state != R_NONE then
      if refill[w].fill.view = v then refill[w].fill.stale := true; end;
    end;
  end;
  if watched then
    if watched_fill.view = v then watched_fill.stale := true; end;
  end;
end;

-- forget what no later step can read
procedure drop_dead_state();
begin
  if SAVED_BITS then
    for v: view_t do
      if !saved[v] | (loaded_valid & v = loaded & context_state = C_IDLE) then
        for w: way_t do
          snapshot[v][w].valid := false;
          undefine snapshot[v][w].tag;
        end;
      end;
    end;
  end;
  for w: way_t do
    if !tags[w].valid
       & !(exists v: view_t do snapshot[v][w].valid end)
       & !(restore_valid & restore[w].valid)
       & refill[w].state = R_NONE
       & !named_by_skid(w)
       & !(exists i: rq_index_t do
             i < rq_count & exists l: lane_t do rq[i].line[l] = w end
           end) then
      undefine data[w];
    end;
  end;
end;

-- tag unit: a tile starts; a new view asks the context engine for a swap
ruleset v: view_t; fs: boolean do
  rule "tag unit starts a tile"
    tag_state = T_IDLE
  ==>
  begin
    if fs then
      frame_of_view_ends(v);
    end;
    running := true;
    view := v;
    frame_start := fs;
    if !loaded_valid | loaded != v then
      assert context_state = C_IDLE "swap request while the context engine is busy";
      context_state := C_SAVE;
      incoming := v;
      incoming_frame_start := fs;
      tag_state := T_SWAP;
    elsif fs & FRAME_CLEAR then
      clear_valid();
    end;
    drop_dead_state();
  end;
end;

-- tag unit: a group of the running tile
ruleset b0: block_t; watch: watch_t do
  rule "tag unit takes a group"
    tag_state = T_IDLE & running & (watch = LANES | !watched)
  ==>
  begin
    for l: lane_t do group[l] := b0; end;
    group_watch := watch;
    if watch != LANES then
      watched := true;
      watched_fill.view := view;
      watched_fill.stale := false;
      watched_fill.block := group[watch];
    end;
    tag_state := T_LOOKUP;
  end;
end;

-- tag unit: one lookup, at most one allocation, the group leaves when every lane has a line
rule "tag unit looks up the group"
  tag_state = T_LOOKUP
==>
var
  a: 0..LANES;
  victim: way_t;
  allocate: boolean;
  line: array [lane_t] of way_t;
  has: lane_mask_t;
begin
  a := LANES;
  allocate := false;
  for l: lane_t do
    has[l] := lane_hits(l);
    if has[l] then
      line[l] := hit_way(l);
    elsif a = LANES then
      a := l;
    end;
  end;
  if a != LANES & credits > 0 & exists w: way_t do candidate(w) end then
    allocate := true;
    victim := choose_victim();
    for l: lane_t do
      if group[l] = group[a] then
        has[l] := true;
        line[l] := victim;
      end;
    end;
  end;

  if allocate then
    assert refill[victim].state = R_NONE "request for a line with a refill in flight";
    assert busy_lines() < CREDITS "request without a free slot at the fetch unit";
    tags[victim].valid := true;
    tags[victim].tag := group[a];
    busy[victim] := true;
    owner[victim] := view;
    plru := 1 - victim;
    credits := credits - 1;
    refill[victim].state := R_PENDING;
    refill[victim].fill.view := view;
    refill[victim].fill.stale := false;
    refill[victim].fill.block := group[a];
    refill[victim].barrier := rq_count;
  end;

  if (forall l: lane_t do has[l] end) & skid_count < SKID_DEPTH then
    for l: lane_t do
      skid[skid_count].line[l] := line[l];
      skid[skid_count].wait[l] := false;
    end;
    skid[skid_count].watch := group_watch;
    skid_count := skid_count + 1;
    undefine group;
    group_watch := LANES;
    tag_state := T_IDLE;
  end;
  drop_dead_state();
end;

-- context engine: save the outgoing view's tags as they are
rule "context engine saves"
  context_state = C_SAVE
==>
begin
  assert tag_state = T_SWAP "save while the tag unit runs";
  if loaded_valid then
    snapshot[loaded] := tags;
    saved[loaded] := true;
  end;
  if (saved[incoming] | !SAVED_BITS) & !incoming_frame_start then
    restore := snapshot[incoming];
  else
    for w: way_t do
      restore[w].valid := false;
      undefine restore[w].tag;
    end;
  end;
  restore_valid := true;
  context_state := C_RESTORE;
  drop_dead_state();
end;

-- context engine: restore payload and swap done
rule "context engine restores, swap done"
  context_state = C_RESTORE
==>
begin
  assert tag_state = T_SWAP "swap done while the tag unit runs";
  tags := restore;
  for w: way_t do
    if tags[w].valid & OWNER_CHECK & owner[w] != incoming then
      tags[w].valid := false;
      undefine tags[w].tag;
    end;
  end;
  restore_valid := false;
  undefine restore;
  loaded := incoming;
  loaded_valid := true;
  context_state := C_IDLE;
  undefine incoming;
  incoming_frame_start := false;
  if frame_start & FRAME_CLEAR then
    clear_valid();
  end;
  tag_state := T_IDLE;
  drop_dead_state();
end;

-- fetch unit: a refill is written after every coordinate sent before its request is read
ruleset w: way_t do
  rule "fetch unit writes a refill, credit sent"
    refill[w].state = R_PENDING & refill[w].barrier = 0
  ==>
  begin
    data[w] := refill[w].fill;
    for i: rq_index_t do
      if i < rq_count then
        for l: lane_t do
          if rq[i].line[l] = w then
            rq[i].wait[l] := false;
          end;
        end;
      end;
    end;
    refill[w].state := R_CREDITED;
  end;
end;

-- tag unit: a credit message arrives
ruleset w: way_t do
  rule "tag unit takes a credit"
    refill[w].state = R_CREDITED
  ==>
  begin
    assert busy[w] "credit for a line that is not busy";
    busy[w] := false;
    credits := credits + 1;
    undefine refill[w];
    refill[w].state := R_NONE;
    drop_dead_state();
  end;
end;

-- resampler: a coordinate transfer
rule "resampler takes a group"
  skid_count > 0 & rq_count < RESAMPLER_DEPTH
==>
begin
  rq[rq_count] := skid[0];
  for l: lane_t do
    rq[rq_count].wait[l] := refill[skid[0].line[l]].state = R_PENDING;
  end;
  rq_count := rq_count + 1;
  for i: skid_index_t do
    if i + 1 < skid_count then
      skid[i] := skid[i + 1];
    end;
  end;
  skid_count := skid_count - 1;
  undefine skid[skid_count];
end;

-- resampler: read the oldest group once its refills are written
rule "resampler reads a group"
  rq_count > 0 & forall l: lane_t do !rq[0].wait[l] end
==>
begin
  if rq[0].watch != LANES then
    assert !isundefined(data[rq[0].line[rq[0].watch]].stale) "line read before any refill";
    assert data[rq[0].line[rq[0].watch]] = watched_fill
           "coordinate read from a line that holds another block";
    watched := false;
    undefine watched_fill;
  end;
  for i: rq_index_t do
    if i + 1 < rq_count then
      rq[i] := rq[i + 1];
    end;
  end;
  rq_count := rq_count - 1;
  undefine rq[rq_count];
  for w: way_t do
    if refill[w].state != R_NONE & refill[w].barrier > 0 then
      refill[w].barrier := refill[w].barrier - 1;
    end;
  end;
  drop_dead_state();
end;

rule "rst_n"
  true
==>
begin
  reset_core();
  drop_dead_state();
end;

startstate
begin
  undefine snapshot;
  undefine data;
  for v: view_t do
    for w: way_t do
      snapshot[v][w].valid := false;
    end;
  end;
  reset_core();
end;

invariant "every busy line has one refill in flight"
  forall w: way_t do busy[w] = (refill[w].state != R_NONE) end;

invariant "credits count the refills in flight"
  credits + busy_lines() = CREDITS;

invariant "a valid entry belongs to the loaded view"
  forall w: way_t do
    !tags[w].valid | (loaded_valid & owner[w] = loaded)
  end;

liveness "every group leaves and every refill returns"
  tag_state != T_LOOKUP & tag_state != T_SWAP & skid_count = 0 & rq_count = 0
  & forall w: way_t do !busy[w] end;
