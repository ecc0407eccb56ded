-- ---------------------------------------------------------------------------
-- pipeline.m
-- Group read pipeline from grant to engine input
-- ---------------------------------------------------------------------------

-- Engines 0 and 2 and groups 0 and 2 of lane 0, numbered 0 and 1 here.
-- Engine e sits over group e, so group e is its near group.

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  ENGINES:         2;
  GROUPS:          2;
  CREDITS:         4;
  FILL_ENTRIES:    2;
  FILL_GROUP:      0;
  MAX_OUTSTANDING: 12;

  GRANT_TO_SRAM:   2;
  GRANT_TO_BEAT0:  7;
  GRANT_TO_BEAT1:  8;

-- ---------------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------------

type
  engine_t:      0..ENGINES-1;
  group_t:       0..GROUPS-1;
  requester_t:   0..ENGINES;
  step_t:        1..ENGINES+1;
  beat_t:        0..1;
  age_t:         0..GRANT_TO_BEAT1;
  credit_t:      0..CREDITS;
  fill_count_t:  0..FILL_ENTRIES;
  outstanding_t: 0..MAX_OUTSTANDING;
  action_t:      0..GROUPS;
  kind_t:        enum { READ, WRITE };

  -- grant, bank input, SRAM, read data and rotate registers
  access_t: record
    valid:  boolean;
    kind:   kind_t;
    engine: engine_t;
    age:    age_t;
  end;

  -- hold, launch and merge registers
  lane_beat_t: record
    valid:  boolean;
    engine: engine_t;
    group:  group_t;
    beat:   beat_t;
    age:    age_t;
  end;

  group_state_t: record
    queue:      array [engine_t] of credit_t;
    fill_count: fill_count_t;
    pointer:    requester_t;
    grant:      access_t;
    bank:       access_t;
    sram:       access_t;
    read_data:  access_t;
    rotate:     access_t;
    hold:       lane_beat_t;
    launch:     array [engine_t] of lane_beat_t;
  end;

  engine_state_t: record
    credit:       array [group_t] of credit_t;
    lane_group:   group_t;
    outstanding:  outstanding_t;
    expect_beat1: boolean;
  end;

var
  group:  array [group_t] of group_state_t;
  engine: array [engine_t] of engine_state_t;
  merge:  array [engine_t] of lane_beat_t;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function near_group(e: engine_t): group_t;
begin
  return e;
end;

function far_group(e: engine_t): group_t;
begin
  return GROUPS - 1 - e;
end;

procedure clear_access(var a: access_t);
begin
  undefine a;
  a.valid := false;
end;

procedure clear_beat(var b: lane_beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure advance(var a: access_t; source: access_t);
begin
  a := source;
  if a.valid then
    a.age := a.age + 1;
  end;
end;

-- The grant register of cycle t holds the engine granted in cycle t, which
-- may not be granted again in cycle t + 1.
function eligible(g: group_t; r: requester_t): boolean;
begin
  if r = ENGINES then
    return group[g].fill_count > 0;
  end;
  if group[g].grant.valid & group[g].grant.kind = READ then
    if group[g].grant.engine = r then
      return false;
    end;
  end;
  return group[g].queue[r] > 0;
end;

-- ---------------------------------------------------------------------------
-- Engine input register
-- ---------------------------------------------------------------------------

procedure engine_input(e: engine_t; b: lane_beat_t);
begin
  if !b.valid then
    if engine[e].expect_beat1 then
      error "beat 1 did not follow beat 0";
    end;
    return;
  end;

  if b.engine != e then
    error "window delivered to another engine";
  end;
  if engine[e].outstanding = 0 then
    error "beat on a lane with no outstanding request";
  end;

  if b.beat = 0 then
    if engine[e].expect_beat1 then
      error "beat 0 arrived while beat 1 was due";
    end;
    if b.age + 1 != GRANT_TO_BEAT0 then
      error "beat 0 not 7 cycles after its grant";
    end;
    engine[e].expect_beat1 := true;
  else
    if !engine[e].expect_beat1 then
      error "beat 1 arrived without beat 0";
    end;
    if b.age + 1 != GRANT_TO_BEAT1 then
      error "window not complete 8 cycles after its grant";
    end;
    engine[e].expect_beat1 := false;
    engine[e].outstanding := engine[e].outstanding - 1;
  end;
end;

-- ---------------------------------------------------------------------------
-- Merge station
-- ---------------------------------------------------------------------------

procedure merge_station(e: engine_t);
var
  near_beat: lane_beat_t;
  far_beat:  lane_beat_t;
begin
  near_beat := group[near_group(e)].launch[e];
  far_beat := group[far_group(e)].launch[e];

  if near_beat.valid & far_beat.valid then
    error "two beats in one merge station";
  end;

  clear_beat(merge[e]);
  if near_beat.valid then
    merge[e] := near_beat;
    merge[e].age := near_beat.age + 1;
  end;
  if far_beat.valid then
    merge[e] := far_beat;
    merge[e].age := far_beat.age + 1;
  end;
end;

-- ---------------------------------------------------------------------------
-- Lane launch
-- ---------------------------------------------------------------------------

-- Beat 0 goes from the rotate register to the launch register of its engine,
-- and beat 1 waits one cycle in the hold register of the group.
procedure lane_launch(g: group_t);
var
  rotate: access_t;
  hold:   lane_beat_t;
  e:      engine_t;
begin
  rotate := group[g].rotate;
  hold := group[g].hold;

  for f: engine_t do
    clear_beat(group[g].launch[f]);
  end;
  clear_beat(group[g].hold);

  if hold.valid then
    group[g].launch[hold.engine] := hold;
    group[g].launch[hold.engine].age := hold.age + 1;
  end;

  if !rotate.valid | rotate.kind = WRITE then
    return;
  end;

  e := rotate.engine;
  if group[g].launch[e].valid then
    error "two beats in one launch register";
  end;
  group[g].launch[e].valid := true;
  group[g].launch[e].engine := e;
  group[g].launch[e].group := g;
  group[g].launch[e].beat := 0;
  group[g].launch[e].age := rotate.age + 1;

  group[g].hold := group[g].launch[e];
  group[g].hold.beat := 1;
end;

-- ---------------------------------------------------------------------------
-- Hub stages
-- ---------------------------------------------------------------------------

-- A write ends at the SRAM. Reads and writes must reach the SRAM at the same
-- age, or a read could pass a fill beat granted ahead of it.
procedure hub_stages(g: group_t);
begin
  advance(group[g].rotate, group[g].read_data);

  advance(group[g].read_data, group[g].sram);
  if group[g].read_data.valid & group[g].read_data.kind = WRITE then
    clear_access(group[g].read_data);
  end;

  advance(group[g].sram, group[g].bank);
  if group[g].sram.valid & group[g].sram.age != GRANT_TO_SRAM then
    error "access reaches the SRAM out of grant order";
  end;

  advance(group[g].bank, group[g].grant);
end;

-- ---------------------------------------------------------------------------
-- Arbiter
-- ---------------------------------------------------------------------------

procedure arbiter(g: group_t);
var
  winner: requester_t;
  found:  boolean;
begin
  found := false;
  for step: step_t do
    if !found & eligible(g, (group[g].pointer + step) % (ENGINES + 1)) then
      winner := (group[g].pointer + step) % (ENGINES + 1);
      found := true;
    end;
  end;

  clear_access(group[g].grant);
  if !found then
    return;
  end;

  group[g].pointer := winner;
  group[g].grant.valid := true;
  group[g].grant.age := 0;

  if winner = ENGINES then
    group[g].grant.kind := WRITE;
    group[g].fill_count := group[g].fill_count - 1;
  else
    group[g].grant.kind := READ;
    group[g].grant.engine := winner;
    group[g].queue[winner] := group[g].queue[winner] - 1;
  end;
end;

-- ---------------------------------------------------------------------------
-- Requester
-- ---------------------------------------------------------------------------

-- A credit returns in the cycle after its grant.
procedure credit_return(e: engine_t);
begin
  for g: group_t do
    if group[g].grant.valid & group[g].grant.kind = READ then
      if group[g].grant.engine = e then
        if engine[e].credit[g] = CREDITS then
          error "credit beyond the maximum";
        end;
        engine[e].credit[g] := engine[e].credit[g] + 1;
      end;
    end;
  end;
end;

-- Action 0 is idle and action g + 1 requests a window from group g. The
-- request lands in the queue input register, so the request network ahead of
-- it is left out.
function may_request(e: engine_t; action: action_t): boolean;
var
  g: group_t;
begin
  if action = 0 then
    return true;
  end;
  g := action - 1;
  if engine[e].credit[g] = 0 then
    return false;
  end;
  return engine[e].outstanding = 0 | engine[e].lane_group = g;
end;

procedure requester(e: engine_t; action: action_t);
var
  g: group_t;
begin
  if action = 0 then
    return;
  end;

  g := action - 1;
  if group[g].queue[e] = CREDITS then
    error "request into a full queue";
  end;
  group[g].queue[e] := group[g].queue[e] + 1;

  engine[e].credit[g] := engine[e].credit[g] - 1;
  if engine[e].outstanding = MAX_OUTSTANDING then
    error "more windows in flight than the model holds";
  end;
  engine[e].lane_group := g;
  engine[e].outstanding := engine[e].outstanding + 1;
end;

-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  for g: group_t do
    for e: engine_t do
      group[g].queue[e] := 0;
      clear_beat(group[g].launch[e]);
    end;
    group[g].fill_count := 0;
    group[g].pointer := ENGINES;
    clear_access(group[g].grant);
    clear_access(group[g].bank);
    clear_access(group[g].sram);
    clear_access(group[g].read_data);
    clear_access(group[g].rotate);
    clear_beat(group[g].hold);
  end;

  for e: engine_t do
    for g: group_t do
      engine[e].credit[g] := CREDITS;
    end;
    undefine engine[e].lane_group;
    engine[e].outstanding := 0;
    engine[e].expect_beat1 := false;
    clear_beat(merge[e]);
  end;
end;

-- ---------------------------------------------------------------------------
-- Clock cycle
-- ---------------------------------------------------------------------------

-- One rule is one clock edge, and every register moves on every edge. Units
-- are updated from the engine input back to the queue input, so each reads
-- its source before the source is overwritten. Fill beats arrive for one
-- group only, the near group of engine 0 and the far group of engine 1.
ruleset action0: action_t; action1: action_t; fill: boolean do
  rule "cycle"
    may_request(0, action0) & may_request(1, action1) &
    (!fill | group[FILL_GROUP].fill_count < FILL_ENTRIES)
  ==>
  begin
    for e: engine_t do
      engine_input(e, merge[e]);
      merge_station(e);
      credit_return(e);
    end;

    for g: group_t do
      lane_launch(g);
      hub_stages(g);
      arbiter(g);
    end;

    requester(0, action0);
    requester(1, action1);

    if fill then
      group[FILL_GROUP].fill_count := group[FILL_GROUP].fill_count + 1;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

-- Each engine either has nothing outstanding or will see a window finish.
ruleset e: engine_t do
  liveness "every lane makes progress"
    engine[e].outstanding = 0 | (merge[e].valid & merge[e].beat = 1);
end;
