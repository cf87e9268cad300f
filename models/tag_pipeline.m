-- source-cache tag pipeline of dce_tags, cycle by cycle
--
-- One firing of a "clock" rule is one cycle of clk. The stages are L2 and the
-- two-entry coordinate skid buffer (E0 is the port register, E1 the skid
-- register). A lookup that finds a lane without a line registers an
-- allocation request, which is made in the next cycle, and the lanes it
-- serves take their line in that cycle. L1 only delays the interpolator's group by one cycle under the
-- same stall as L2, so the model loads L2 straight from the interpolator.
-- coord_ready, the context engine's swap_done, the resampler and the fetch
-- unit are the environment. The cache lines are the ways of one set, so a
-- line number is a way number.
--
-- The resampler here reads a group in the cycle it takes it, and takes it
-- only when no line of the group waits for a refill. Holding groups after the
-- transfer, and the order of refills after reads, are left to the message
-- model.
--
-- The data check follows one watched coordinate at a time, chosen by the
-- interpolator when none is in flight. Watching changes no behaviour, so a
-- coordinate that reads a wrong line is found in the trace that watches it.

const
  LANES: 2;
  WAYS: 2;
  BLOCKS: 3;
  VIEWS: 2;
  CREDITS: 2;

  -- false leaves out the watched coordinate and its data check
  DATA_CHECK: true;
  -- false leaves out frame starts
  FRAME_STARTS: true;

  -- each switch set to false gives a bad variant that must fail
  SKID_EXCLUSION: true;
  SPLIT_GROUPS: true;
  FRAME_CLEAR: true;

type
  lane_t: 0..LANES-1;
  watch_t: 0..LANES;
  way_t: 0..WAYS-1;
  block_t: scalarset(BLOCKS);
  view_t: scalarset(VIEWS);
  credit_t: 0..CREDITS;
  id_t: 0..1;

  lane_mask_t: array [lane_t] of boolean;

  group_t: record
    view: view_t;
    id: id_t;
    swap: boolean;
    frame_start: boolean;
    mask: lane_mask_t;
    block: array [lane_t] of block_t;
    watch: watch_t;
    piece: boolean;
  end;

  -- a group in the skid buffer keeps only what the lookup and the checks
  -- read: the lines it names, its watched lane's line, its order
  out_group_t: record
    id: id_t;
    piece: boolean;
    named: array [way_t] of boolean;
    watch: boolean;
    watch_line: way_t;
  end;

  entry_t: record
    valid: boolean;
    tag: block_t;
  end;

  -- the frame of a fill is kept relative: a frame start of a view marks every
  -- fill of that view stale
  fill_t: record
    view: view_t;
    stale: boolean;
    block: block_t;
  end;

  request_t: record
    pending: boolean;
    fill: fill_t;
  end;

  -- allocation request registered by the lookup
  alloc_t: record
    block: block_t;
    takers: lane_mask_t;
    hit: array [way_t] of boolean;
    full: boolean;
    served: lane_mask_t;
  end;

var
  -- interpolator output
  gen_started: boolean;
  gen_view: view_t;
  gen_id: id_t;
  watched: boolean;
  watched_fill: fill_t;

  -- L2 and its stall, a copy kept for the guards
  l2_valid: boolean;
  l2: group_t;
  stall_q: boolean;
  req_valid: boolean;
  req: alloc_t;

  -- tag unit
  tags: array [way_t] of entry_t;
  busy: array [way_t] of boolean;
  owner: array [way_t] of view_t;
  plru: way_t;
  credits: credit_t;
  credit_valid: boolean;
  credit_line: way_t;

  -- context engine
  loaded_valid: boolean;
  loaded: view_t;
  saved: array [view_t] of boolean;
  snapshot: array [view_t] of array [way_t] of entry_t;
  swap_started: boolean;

  -- coordinate skid buffer
  e0_valid: boolean;
  e0: out_group_t;
  e1_valid: boolean;
  e1: out_group_t;

  -- resampler: line contents, order of transfers
  data: array [way_t] of fill_t;
  last_id: id_t;

  -- fetch unit: the refill requested for each line and not yet written
  fq: array [way_t] of request_t;

function hits(g: group_t; l: lane_t; w: way_t): boolean;
begin
  return g.mask[l] & tags[w].valid & tags[w].tag = g.block[l] & owner[w] = g.view;
end;

function lane_hits(g: group_t; l: lane_t): boolean;
begin
  return exists w: way_t do hits(g, l, w) end;
end;

function hit_way(g: group_t; l: lane_t): way_t;
begin
  for w: way_t do
    if hits(g, l, w) then return w; end;
  end;
  error "hit_way without a hit";
  return 0;
end;

function way_hit_by_group(g: group_t; w: way_t): boolean;
begin
  return exists l: lane_t do hits(g, l, w) end;
end;

function named_by_skid(w: way_t): boolean;
begin
  return (e0_valid & e0.named[w]) | (e1_valid & e1.named[w]);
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

-- victims of the registered request: the group's hits are those of the
-- lookup that made it
function candidate(w: way_t): boolean;
begin
  return !busy[w] & !req.hit[w] & !(SKID_EXCLUSION & named_by_skid(w));
end;

function allocating(): boolean;
begin
  return req_valid & credits > 0 & exists w: way_t do candidate(w) end;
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

-- a lane that neither hits nor takes this cycle's allocation
function needs_line(l: lane_t; alloc: boolean): boolean;
begin
  return l2.mask[l] & !lane_hits(l2, l) & !(alloc & req.takers[l]);
end;

-- stall from the registers alone; the environment's rules change none of its
-- inputs, so stall_q keeps a copy for the guards of the interpolator rules
function l2_stall(): boolean;
var alloc: boolean;
begin
  if !l2_valid then return false; end;
  if l2.swap | l2.frame_start then return true; end;
  if e1_valid then return true; end;
  alloc := allocating();
  return exists l: lane_t do needs_line(l, alloc) end;
end;

procedure clear_valid();
begin
  for w: way_t do
    tags[w].valid := false;
    undefine tags[w].tag;
  end;
end;

procedure do_swap();
begin
  if loaded_valid then
    snapshot[loaded] := tags;
    saved[loaded] := true;
  end;
  if saved[l2.view] & !l2.frame_start then
    tags := snapshot[l2.view];
  else
    clear_valid();
  end;
  for w: way_t do
    if tags[w].valid & owner[w] != l2.view then
      tags[w].valid := false;
      undefine tags[w].tag;
    end;
  end;
  loaded := l2.view;
  loaded_valid := true;
end;

-- forget what no later step can read, so that equal futures are one state
procedure drop_dead_state();
var live: boolean;
begin
  if loaded_valid then
    undefine snapshot[loaded];
  end;
  for w: way_t do
    live := tags[w].valid
          | exists v: view_t do
              saved[v] & !(loaded_valid & v = loaded) & snapshot[v][w].valid
            end;
    if !live then
      undefine owner[w];
      if !fq[w].pending & !named_by_skid(w) then
        undefine data[w];
      end;
    end;
  end;
  if !(l2_valid & l2.swap) then
    swap_started := false;
  end;
end;

procedure clock(ready: boolean; swap_done: boolean);
var
  stall: boolean;
  has: lane_mask_t;
  need: lane_mask_t;
  leaving: lane_mask_t;
  a: watch_t;
  victim: way_t;
  allocate: boolean;
  piece: boolean;
  push_valid: boolean;
  push: out_group_t;
  line: way_t;
  credit_return: boolean;
  next_valid: boolean;
  next_req: alloc_t;
begin
  assert stall_q = l2_stall() "stale copy of the stall";

  -- transfer at the port; order of groups and of pieces of a group
  if ready then
    assert (e0.id = last_id) = e0.piece "groups out of order";
    last_id := e0.id;
    if e0.watch then
      assert !isundefined(data[e0.watch_line].stale) "line read before any refill";
      assert data[e0.watch_line] = watched_fill
             "coordinate read from a line that holds another block";
      watched := false;
      undefine watched_fill;
    end;
  end;

  -- L2: swap, frame-start clear, or lookup with the allocation of the
  -- previous lookup's request
  stall := false;
  allocate := false;
  push_valid := false;
  piece := false;
  next_valid := false;
  undefine next_req;
  if l2_valid then
    assert !req_valid | (!l2.swap & !l2.frame_start) "request outside a lookup";
    if l2.swap then
      stall := true;
      if swap_done then
        do_swap();
        l2.swap := false;
      else
        swap_started := true;
      end;
    elsif l2.frame_start then
      stall := true;
      if FRAME_CLEAR then clear_valid(); end;
      l2.frame_start := false;
    else
      allocate := allocating();
      if allocate then
        victim := choose_victim();
      end;
      for l: lane_t do
        has[l] := lane_hits(l2, l);
        need[l] := needs_line(l, allocate);
      end;
      if req_valid & !allocate & SPLIT_GROUPS & LANES > WAYS & req.full & !e1_valid then
        piece := true;
      end;

      -- request for the lowest lane still without a line, made next cycle
      a := LANES;
      for l: lane_t do
        if a = LANES & need[l] then a := l; end;
      end;
      if a != LANES & !piece then
        next_valid := true;
        next_req.block := l2.block[a];
        for l: lane_t do
          next_req.takers[l] := need[l] & l2.block[l] = l2.block[a];
        end;
        for w: way_t do
          next_req.hit[w] := way_hit_by_group(l2, w);
        end;
        -- kept only where a group can split
        if LANES > WAYS then
          next_req.full := forall w: way_t do next_req.hit[w] end;
          for l: lane_t do
            next_req.served[l] := l2.mask[l] & !need[l];
          end;
        end;
      end;

      -- lanes that leave: the whole group, or the served lanes of a piece
      for l: lane_t do
        if piece then
          leaving[l] := req.served[l];
        else
          leaving[l] := l2.mask[l];
        end;
      end;

      push.id := l2.id;
      push.piece := l2.piece;
      push.watch := false;
      for w: way_t do push.named[w] := false; end;
      for l: lane_t do
        if leaving[l] & !need[l] then
          if has[l] then
            line := hit_way(l2, l);
          else
            line := victim;
          end;
          push.named[line] := true;
          if l2.watch = l then
            push.watch := true;
            push.watch_line := line;
          end;
        end;
      end;

      if e1_valid then
        stall := true;
      elsif forall l: lane_t do !need[l] end then
        push_valid := true;
      elsif piece then
        -- lanes with lines leave; the rest are looked up again as a group
        push_valid := true;
        stall := true;
        for l: lane_t do
          if req.served[l] then
            assert has[l] "piece lane without a hit";
            l2.mask[l] := false;
            undefine l2.block[l];
          end;
        end;
        if push.watch then
          l2.watch := LANES;
        end;
        l2.piece := true;
      else
        stall := true;
      end;

      if allocate then
        assert !busy[victim] "busy line allocated";
        assert !fq[victim].pending "second request for a line";
        tags[victim].valid := true;
        tags[victim].tag := req.block;
        busy[victim] := true;
        owner[victim] := l2.view;
        plru := (victim + 1) % WAYS;
        fq[victim].pending := true;
        fq[victim].fill.view := l2.view;
        fq[victim].fill.stale := false;
        fq[victim].fill.block := req.block;
      end;
    end;
  end;

  req_valid := next_valid;
  req := next_req;

  -- credit from the link register, after the lookup that used the old busy
  credit_return := false;
  if credit_valid then
    assert busy[credit_line] "credit for a line that is not busy";
    busy[credit_line] := false;
    credit_return := true;
    credit_valid := false;
    undefine credit_line;
  end;
  if allocate & !credit_return then
    credits := credits - 1;
  elsif credit_return & !allocate then
    credits := credits + 1;
  end;

  -- skid buffer
  if ready then
    if e1_valid then
      e0 := e1;
      e1_valid := false;
      undefine e1;
    else
      e0_valid := false;
      undefine e0;
    end;
  end;
  if push_valid then
    if e0_valid then
      e1 := push;
      e1_valid := true;
    else
      e0 := push;
      e0_valid := true;
    end;
  end;

  -- L2 moves on unless stalled
  if !stall then
    l2_valid := false;
    undefine l2;
  end;
end;

procedure frame_of_view_ends(v: view_t);
begin
  for w: way_t do
    if !isundefined(data[w].view) then
      if data[w].view = v then data[w].stale := true; end;
    end;
    if fq[w].pending then
      if fq[w].fill.view = v then fq[w].fill.stale := true; end;
    end;
  end;
  if watched then
    if watched_fill.view = v then watched_fill.stale := true; end;
  end;
end;

procedure finish_clock();
begin
  stall_q := l2_stall();
  drop_dead_state();
end;

function lane_block(l: lane_t; b0: block_t; b1: block_t; b2: block_t): block_t;
begin
  if l = 0 then return b0; end;
  if l = 1 then return b1; end;
  return b2;
end;

procedure load_l2(swap: boolean; frame_start: boolean; watch: watch_t;
                  b0: block_t; b1: block_t; b2: block_t);
begin
  l2_valid := true;
  l2.view := gen_view;
  l2.id := gen_id;
  l2.swap := swap;
  l2.frame_start := frame_start;
  l2.watch := watch;
  l2.piece := false;
  for l: lane_t do
    l2.mask[l] := true;
    l2.block[l] := lane_block(l, b0, b1, b2);
  end;
  if watch != LANES then
    watched := true;
    watched_fill.view := gen_view;
    watched_fill.stale := false;
    watched_fill.block := l2.block[watch];
  end;
  gen_id := 1 - gen_id;
end;

function inputs_ok(ready: boolean; swap_done: boolean): boolean;
begin
  return (!ready | (e0_valid & forall w: way_t do !e0.named[w] | !fq[w].pending end))
       & (!swap_done | (l2_valid & l2.swap & swap_started));
end;

function group_ok(watch: watch_t; b0: block_t; b1: block_t; b2: block_t): boolean;
begin
  return !stall_q & (LANES >= 3 | b2 = b0) & (watch = LANES | (DATA_CHECK & !watched));
end;

ruleset ready: boolean; swap_done: boolean do

  rule "clock, no input"
    inputs_ok(ready, swap_done)
  ==>
  begin
    clock(ready, swap_done);
    finish_clock();
  end;

  ruleset watch: watch_t; b0: block_t; b1: block_t; b2: block_t do

    rule "clock, next group of the tile"
      gen_started & group_ok(watch, b0, b1, b2) & inputs_ok(ready, swap_done)
    ==>
    begin
      clock(ready, swap_done);
      load_l2(false, false, watch, b0, b1, b2);
      finish_clock();
    end;

    ruleset v: view_t; frame_start: boolean do
      rule "clock, first group of a tile"
        group_ok(watch, b0, b1, b2) & (FRAME_STARTS | !frame_start) & inputs_ok(ready, swap_done)
      ==>
      var swap: boolean;
      begin
        clock(ready, swap_done);
        swap := true;
        if gen_started then
          swap := gen_view != v;
        end;
        gen_started := true;
        gen_view := v;
        if frame_start then
          frame_of_view_ends(v);
        end;
        load_l2(swap, frame_start, watch, b0, b1, b2);
        finish_clock();
      end;
    end;

  end;

end;

-- the fetch unit writes a refill and returns its credit
ruleset s: way_t do
  rule "fetch unit writes a refill and returns its credit"
    fq[s].pending & !credit_valid
  ==>
  begin
    data[s] := fq[s].fill;
    credit_valid := true;
    credit_line := s;
    undefine fq[s];
    fq[s].pending := false;
    drop_dead_state();
  end;
end;

startstate
begin
  undefine gen_view;
  undefine watched_fill;
  undefine l2;
  undefine req;
  undefine owner;
  undefine credit_line;
  undefine loaded;
  undefine snapshot;
  undefine e0;
  undefine e1;
  undefine data;
  undefine fq;
  gen_started := false;
  for v: view_t do
    saved[v] := false;
  end;
  gen_id := 0;
  watched := false;
  l2_valid := false;
  stall_q := false;
  req_valid := false;
  for w: way_t do
    tags[w].valid := false;
    busy[w] := false;
    fq[w].pending := false;
  end;
  plru := 0;
  credits := CREDITS;
  credit_valid := false;
  loaded_valid := false;
  swap_started := false;
  e0_valid := false;
  e1_valid := false;
  last_id := 1;
end;

invariant "every busy line has one refill in flight"
  forall w: way_t do
    busy[w] = (fq[w].pending | (credit_valid & credit_line = w))
  end;

invariant "credits count the refills in flight"
  credits + busy_lines() = CREDITS;

invariant "a block has at most one valid line"
  forall w: way_t do forall x: way_t do
    w = x | !tags[w].valid | !tags[x].valid | tags[w].tag != tags[x].tag
  end end;

invariant "a valid entry belongs to the loaded view"
  forall w: way_t do
    !tags[w].valid | (loaded_valid & owner[w] = loaded)
  end;

