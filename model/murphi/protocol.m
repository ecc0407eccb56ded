-- ---------------------------------------------------------------------------
-- protocol.m
-- Request, credit and lane messages of one lane parity
-- ---------------------------------------------------------------------------

-- Engines 0 and 2 and groups 0 and 2, numbered 0 and 1 here, so both groups
-- feed lane 0 of both engines. Engine e sits over group e, its near group.
-- Windows are numbered from the oldest slot an engine still holds, and the
-- numbers shift down whenever slots are freed.

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  ENGINES:      2;
  GROUPS:       2;
  CREDITS:      2;
  FILL_CREDITS: 2;
  SLOTS:        2;
  PIXELS:       3;
  FILL_GROUP:   0;

  REUSE:        GROUPS + 1;

-- ---------------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------------

type
  engine_t:       0..ENGINES-1;
  group_t:        0..GROUPS-1;
  requester_t:    0..ENGINES;
  step_t:         1..ENGINES+1;
  window_t:       0..SLOTS-1;
  held_t:         0..SLOTS;
  pixels_t:       0..PIXELS;
  credit_t:       0..CREDITS;
  fill_credit_t:  0..FILL_CREDITS;
  beat_t:         0..1;
  pixel_action_t: 0..REUSE;

  -- request port to queue input
  request_t: record
    valid:  boolean;
    owner:  engine_t;
    group:  group_t;
    window: window_t;
  end;

  queue_t: record
    count:  credit_t;
    window: array [0..CREDITS-1] of window_t;
  end;

  -- hold, launch, far station and merge registers
  beat_message_t: record
    valid:  boolean;
    owner:  engine_t;
    group:  group_t;
    window: window_t;
    beat:   beat_t;
  end;

  group_state_t: record
    queue:       array [engine_t] of queue_t;
    write_count: fill_credit_t;
    pointer:     requester_t;
    write_grant: boolean;
    hold:        beat_message_t;
    launch:      array [engine_t] of beat_message_t;
  end;

  -- Window k is held from its request until a pixel of a later window has
  -- been filtered. Windows below arrived have both beats in their slots.
  engine_state_t: record
    credit:    array [group_t] of credit_t;
    request:   request_t;
    held:      held_t;
    arrived:   held_t;
    beat1_due: boolean;
    source:    array [window_t] of group_t;
    users:     array [window_t] of pixels_t;
    pixels:    pixels_t;
  end;

  fill_port_t: record
    valid:  boolean;
    group:  group_t;
    credit: array [group_t] of fill_credit_t;
  end;

var
  far_station_used: boolean;
  group:            array [group_t] of group_state_t;
  engine:           array [engine_t] of engine_state_t;
  far_station:      array [engine_t] of beat_message_t;
  merge:            array [engine_t] of beat_message_t;
  fill:             fill_port_t;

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

procedure clear_beat(var b: beat_message_t);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

-- The hold register of cycle t + 1 carries beat 1 of the window granted in
-- cycle t, so its engine may not be granted in cycle t + 1.
function eligible(g: group_t; r: requester_t): boolean;
begin
  if r = ENGINES then
    return group[g].write_count > 0;
  end;
  if group[g].hold.valid & group[g].hold.owner = r then
    return false;
  end;
  return group[g].queue[r].count > 0;
end;

function oldest_pixel_window(e: engine_t): window_t;
var
  oldest: window_t;
begin
  for k := SLOTS - 1 to 0 by -1 do
    if engine[e].users[k] > 0 then
      oldest := k;
    end;
  end;
  return oldest;
end;

-- ---------------------------------------------------------------------------
-- Window numbering
-- ---------------------------------------------------------------------------

procedure shift_beat(var b: beat_message_t; e: engine_t; count: held_t);
begin
  if b.valid & b.owner = e then
    b.window := b.window - count;
  end;
end;

-- Free the slots of the oldest count windows and renumber the rest.
procedure free_slots(e: engine_t; count: held_t);
begin
  for k: window_t do
    if k + count < SLOTS then
      engine[e].users[k] := engine[e].users[k + count];
      if isundefined(engine[e].source[k + count]) then
        undefine engine[e].source[k];
      else
        engine[e].source[k] := engine[e].source[k + count];
      end;
    else
      engine[e].users[k] := 0;
      undefine engine[e].source[k];
    end;
  end;
  engine[e].held := engine[e].held - count;
  engine[e].arrived := engine[e].arrived - count;

  if engine[e].request.valid then
    engine[e].request.window := engine[e].request.window - count;
  end;
  for g: group_t do
    for i: 0..CREDITS-1 do
      if i < group[g].queue[e].count then
        group[g].queue[e].window[i] := group[g].queue[e].window[i] - count;
      end;
    end;
    shift_beat(group[g].hold, e, count);
    shift_beat(group[g].launch[e], e, count);
  end;
  shift_beat(far_station[e], e, count);
  shift_beat(merge[e], e, count);
end;

-- Only the source of a window still on its way and that of the newest window
-- are needed, the first to check beats and the second for the drain rule.
procedure forget_sources(e: engine_t);
begin
  for k: window_t do
    if k < engine[e].arrived & k + 1 != engine[e].held then
      undefine engine[e].source[k];
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Engine input
-- ---------------------------------------------------------------------------

procedure engine_input(e: engine_t);
var
  b: beat_message_t;
begin
  b := merge[e];
  if !b.valid then
    return;
  end;

  if b.owner != e then
    error "window delivered to another engine";
  end;
  if engine[e].arrived = engine[e].held then
    error "beat on a lane with no outstanding request";
  end;
  if b.group != engine[e].source[engine[e].arrived] then
    error "beat from a group the window was not requested from";
  end;
  if b.window != engine[e].arrived then
    error "window returned out of request order";
  end;

  if b.beat = 0 then
    if engine[e].beat1_due then
      error "beat 0 arrived while beat 1 was due";
    end;
    engine[e].beat1_due := true;
  else
    if !engine[e].beat1_due then
      error "beat 1 arrived without beat 0";
    end;
    engine[e].beat1_due := false;
    engine[e].arrived := engine[e].arrived + 1;
  end;
end;

-- ---------------------------------------------------------------------------
-- Return lane
-- ---------------------------------------------------------------------------

-- With far_station_used the far group reaches the merge station one cycle
-- later than the near group, as after a station added in layout.
procedure return_lane(e: engine_t);
var
  near_beat: beat_message_t;
  far_beat:  beat_message_t;
begin
  near_beat := group[near_group(e)].launch[e];
  if far_station_used then
    far_beat := far_station[e];
    far_station[e] := group[far_group(e)].launch[e];
  else
    far_beat := group[far_group(e)].launch[e];
  end;

  if near_beat.valid & far_beat.valid then
    error "two beats in one merge station";
  end;

  clear_beat(merge[e]);
  if near_beat.valid then
    merge[e] := near_beat;
  end;
  if far_beat.valid then
    merge[e] := far_beat;
  end;
end;

-- ---------------------------------------------------------------------------
-- Credits
-- ---------------------------------------------------------------------------

-- An engine credit and a write credit return in the cycle after the grant.
procedure credit_return();
begin
  for g: group_t do
    if group[g].hold.valid then
      if engine[group[g].hold.owner].credit[g] = CREDITS then
        error "credit beyond the maximum";
      end;
      engine[group[g].hold.owner].credit[g] := engine[group[g].hold.owner].credit[g] + 1;
    end;

    if group[g].write_grant then
      if fill.credit[g] = FILL_CREDITS then
        error "write credit beyond the maximum";
      end;
      fill.credit[g] := fill.credit[g] + 1;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Group
-- ---------------------------------------------------------------------------

-- The hub stages between grant and launch are left out, because they only
-- delay every window of the group by the same count.
procedure store_group(g: group_t);
var
  hold:   beat_message_t;
  winner: requester_t;
  found:  boolean;
  queue:  queue_t;
begin
  found := false;
  for step: step_t do
    if !found & eligible(g, (group[g].pointer + step) % (ENGINES + 1)) then
      winner := (group[g].pointer + step) % (ENGINES + 1);
      found := true;
    end;
  end;

  hold := group[g].hold;
  for e: engine_t do
    clear_beat(group[g].launch[e]);
  end;
  clear_beat(group[g].hold);
  group[g].write_grant := false;

  if hold.valid then
    group[g].launch[hold.owner] := hold;
  end;

  if !found then
    return;
  end;
  group[g].pointer := winner;

  if winner = ENGINES then
    group[g].write_count := group[g].write_count - 1;
    group[g].write_grant := true;
    return;
  end;

  queue := group[g].queue[winner];
  if group[g].launch[winner].valid then
    error "two beats in one launch register";
  end;
  group[g].launch[winner].valid := true;
  group[g].launch[winner].owner := winner;
  group[g].launch[winner].group := g;
  group[g].launch[winner].window := queue.window[0];
  group[g].launch[winner].beat := 0;
  group[g].hold := group[g].launch[winner];
  group[g].hold.beat := 1;

  for i: 1..CREDITS-1 do
    if i < queue.count then
      queue.window[i - 1] := queue.window[i];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.window[queue.count];
  group[g].queue[winner] := queue;
end;

-- ---------------------------------------------------------------------------
-- Request network
-- ---------------------------------------------------------------------------

procedure request_network(e: engine_t);
var
  r: request_t;
begin
  r := engine[e].request;
  if !r.valid then
    return;
  end;
  if group[r.group].queue[r.owner].count = CREDITS then
    error "request into a full queue";
  end;
  group[r.group].queue[r.owner].window[group[r.group].queue[r.owner].count] := r.window;
  group[r.group].queue[r.owner].count := group[r.group].queue[r.owner].count + 1;
end;

-- ---------------------------------------------------------------------------
-- Requester
-- ---------------------------------------------------------------------------

-- Pixel action 0 is idle, g + 1 requests a new window from group g and REUSE
-- reuses the newest window of the lane.
function may_issue(e: engine_t; action: pixel_action_t; filter: boolean): boolean;
var
  g: group_t;
begin
  if filter then
    if engine[e].pixels = 0 then
      return false;
    end;
    if oldest_pixel_window(e) >= engine[e].arrived then
      return false;
    end;
  end;

  if action = 0 then
    return true;
  end;
  if engine[e].pixels = PIXELS then
    return false;
  end;
  if action = REUSE then
    return engine[e].held > 0;
  end;

  g := action - 1;
  if engine[e].credit[g] = 0 then
    return false;
  end;
  if engine[e].held = SLOTS then
    return false;
  end;
  return engine[e].arrived = engine[e].held | engine[e].source[engine[e].held - 1] = g;
end;

procedure requester(e: engine_t; action: pixel_action_t);
var
  g: group_t;
begin
  clear_request(engine[e].request);
  if action = 0 then
    return;
  end;

  engine[e].pixels := engine[e].pixels + 1;
  if action = REUSE then
    engine[e].users[engine[e].held - 1] := engine[e].users[engine[e].held - 1] + 1;
    return;
  end;

  g := action - 1;
  if engine[e].held = SLOTS then
    if engine[e].users[0] > 0 then
      error "window slot overwritten while a queued pixel needs it";
    end;
    free_slots(e, 1);
  end;

  engine[e].credit[g] := engine[e].credit[g] - 1;
  engine[e].source[engine[e].held] := g;
  engine[e].users[engine[e].held] := 1;
  engine[e].request.valid := true;
  engine[e].request.owner := e;
  engine[e].request.group := g;
  engine[e].request.window := engine[e].held;
  engine[e].held := engine[e].held + 1;
end;

-- The other lane is not modelled, so the oldest pixel may wait any number of
-- cycles after its window on this lane has arrived.
procedure pixel_filter(e: engine_t);
var
  k: window_t;
begin
  k := oldest_pixel_window(e);
  engine[e].users[k] := engine[e].users[k] - 1;
  engine[e].pixels := engine[e].pixels - 1;
  if k > 0 then
    free_slots(e, k);
  end;
end;

-- ---------------------------------------------------------------------------
-- Fill port
-- ---------------------------------------------------------------------------

function fill_ready(): boolean;
begin
  return !fill.valid | fill.credit[fill.group] > 0;
end;

procedure fill_port(offer: boolean);
begin
  if fill.valid & fill.credit[fill.group] > 0 then
    if group[fill.group].write_count = FILL_CREDITS then
      error "fill beat into a full write queue";
    end;
    fill.credit[fill.group] := fill.credit[fill.group] - 1;
    group[fill.group].write_count := group[fill.group].write_count + 1;
    fill.valid := false;
    undefine fill.group;
  end;

  if offer then
    fill.valid := true;
    fill.group := FILL_GROUP;
  end;
end;

-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

ruleset extra: boolean do
  startstate "reset"
  begin
    far_station_used := extra;

    for g: group_t do
      for e: engine_t do
        undefine group[g].queue[e].window;
        group[g].queue[e].count := 0;
        clear_beat(group[g].launch[e]);
      end;
      group[g].write_count := 0;
      group[g].pointer := ENGINES;
      group[g].write_grant := false;
      clear_beat(group[g].hold);
    end;

    for e: engine_t do
      for g: group_t do
        engine[e].credit[g] := CREDITS;
      end;
      clear_request(engine[e].request);
      engine[e].held := 0;
      engine[e].arrived := 0;
      engine[e].beat1_due := false;
      undefine engine[e].source;
      for k: window_t do
        engine[e].users[k] := 0;
      end;
      engine[e].pixels := 0;
      clear_beat(far_station[e]);
      clear_beat(merge[e]);
    end;

    fill.valid := false;
    undefine fill.group;
    for g: group_t do
      fill.credit[g] := FILL_CREDITS;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Clock cycle
-- ---------------------------------------------------------------------------

-- One rule is one clock edge. Units are updated from the engine input back to
-- the requesters, so each reads its source before the source is overwritten.
-- Fill beats are offered for one group only, the near group of engine 0 and
-- the far group of engine 1, which keeps the state count down.
ruleset action0: pixel_action_t; filter0: boolean;
        action1: pixel_action_t; filter1: boolean;
        fill_offer: boolean do
  rule "cycle"
    may_issue(0, action0, filter0) & may_issue(1, action1, filter1) &
    (!fill_offer | fill_ready())
  ==>
  begin
    for e: engine_t do
      engine_input(e);
      return_lane(e);
    end;
    credit_return();

    for g: group_t do
      store_group(g);
    end;

    for e: engine_t do
      request_network(e);
    end;
    requester(0, action0);
    requester(1, action1);
    fill_port(fill_offer);

    if filter0 then
      pixel_filter(0);
    end;
    if filter1 then
      pixel_filter(1);
    end;
    for e: engine_t do
      forget_sources(e);
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

ruleset e: engine_t do
  liveness "every lane makes progress"
    engine[e].arrived = engine[e].held | (merge[e].valid & merge[e].beat = 1);
end;

liveness "every fill beat is written"
  !fill.valid & forall g: group_t do group[g].write_count = 0 end;
