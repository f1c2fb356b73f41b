const
  CHANNELS: 2;
  TRIGGERS: 3;
  HEAP_SIZE: 2;
  SPAN: 2;
  DEPTH: 6;
  OLD_INDEX: -DEPTH;
  OLD_TICK: -DEPTH * SPAN;
  NO_INTERVAL: 2;

type
  channel_t: 0..CHANNELS - 1;
  id_t: 0..TRIGGERS - 1;
  count_t: 0..TRIGGERS;
  index_t: OLD_INDEX..2;
  tick_t: OLD_TICK..2 * SPAN;
  pulse_t: 0..4;

  mode_t: enum { SEEK, ACQUIRE, LOCKED };
  place_t: enum { UNSENT, OPEN, CLOSED, FLIGHT, HEAP, DONE };
  kind_t: enum { IN_ORDER, AT_BOUND, BEYOND };

  trigger_t: record
    place: place_t;
    channel: channel_t;
    time: tick_t;
    interval: index_t;
  end;

  list_t: record
    count: count_t;
    entry: array [id_t] of id_t;
  end;

  lane_t: record
    mode: mode_t;
    first: index_t;
    closing: boolean;
    latest: index_t;
    base: index_t;
    sloped: index_t;
    closed: list_t;
  end;

  source_t: record
    latest: index_t;
    local: tick_t;
    trigger: tick_t;
    disordered: boolean;
  end;

var
  trigger: array [id_t] of trigger_t;
  sent: count_t;
  lane: array [channel_t] of lane_t;
  flight: list_t;
  have_master: boolean;
  master: index_t;
  first_master: index_t;
  lost_master: index_t;
  have_watermark: boolean;
  watermark: tick_t;
  source: array [channel_t] of source_t;
  lost_channel_used: boolean;
  lost_master_used: boolean;
  at_bound_used: boolean;
  beyond_used: boolean;
  work_at_marker: boolean;

-- Times and indices are held relative to the master's next marker and age at
-- each master marker. A value older than DEPTH intervals saturates at OLD_TICK
-- or OLD_INDEX, and the core may not compare it, which stands for the window
-- of the sign-of-difference rule.

function mod4(x: -16..16): pulse_t;
begin
  return (x + 16) % 4;
end;

procedure age_index(var v: index_t; d: 1..2);
begin
  if !isundefined(v) then
    if v - d <= OLD_INDEX then
      v := OLD_INDEX;
    else
      v := v - d;
    endif;
  endif;
end;

procedure age_tick(var v: tick_t; d: 1..2);
begin
  if !isundefined(v) then
    if v - d * SPAN <= OLD_TICK then
      v := OLD_TICK;
    else
      v := v - d * SPAN;
    endif;
  endif;
end;

-- lowest index that a table read can still reach
function reach(): index_t;
var low: index_t;
begin
  low := master - 1;
  for c: channel_t do
    if lane[c].mode = ACQUIRE & lane[c].first < low then
      low := lane[c].first;
    endif;
    if lane[c].mode = LOCKED & lane[c].latest - 1 < low then
      low := lane[c].latest - 1;
    endif;
    if !isundefined(lane[c].sloped) then
      if lane[c].sloped + 1 < low then
        low := lane[c].sloped + 1;
      endif;
    endif;
    for n: id_t do
      if n < lane[c].closed.count then
        if trigger[lane[c].closed.entry[n]].interval < low then
          low := trigger[lane[c].closed.entry[n]].interval;
        endif;
      endif;
    endfor;
  endfor;
  return low;
end;

-- bounds of the master-time table are forgotten once no read can reach them
procedure forget_master_bounds();
begin
  if have_master then
    if !isundefined(lost_master) then
      if lost_master < reach() then
        undefine lost_master;
      endif;
    endif;
    if !isundefined(first_master) then
      if first_master <= reach() then
        undefine first_master;
      endif;
    endif;
  endif;
end;

procedure shift(d: 1..2);
begin
  for i: id_t do
    age_tick(trigger[i].time, d);
    age_index(trigger[i].interval, d);
  endfor;
  for c: channel_t do
    age_index(lane[c].first, d);
    age_index(lane[c].latest, d);
    age_index(lane[c].base, d);
    age_index(lane[c].sloped, d);
    age_index(source[c].latest, d);
    age_tick(source[c].local, d);
    age_tick(source[c].trigger, d);
  endfor;
  age_index(master, d);
  age_index(lost_master, d);
  age_index(first_master, d);
  age_tick(watermark, d);
end;

-- core comparisons

function earlier(a: tick_t; b: tick_t): boolean;
begin
  assert a != OLD_TICK & b != OLD_TICK "timestamps compared outside the window";
  return a < b;
end;

function earlier_index(a: index_t; b: index_t): boolean;
begin
  assert a != OLD_INDEX & b != OLD_INDEX "marker indices compared outside the window";
  return a < b;
end;

function master_time(k: index_t): tick_t;
begin
  assert have_master & k != OLD_INDEX "master time read outside the window";
  assert k <= master & (isundefined(first_master) | k >= first_master)
         "master time read before it arrived";
  assert isundefined(lost_master) | k != lost_master "master time of a lost marker read";
  return k * SPAN;
end;

function local_time(k: index_t): tick_t;
begin
  assert k != OLD_INDEX "local marker count read outside the window";
  return k * SPAN;
end;

function master_known(k: index_t): boolean;
begin
  return have_master & k <= master
         & (isundefined(first_master) | k >= first_master)
         & (isundefined(lost_master) | k != lost_master);
end;

-- lists

procedure append(var l: list_t; i: id_t);
begin
  l.entry[l.count] := i;
  l.count := l.count + 1;
end;

procedure pop(var l: list_t);
begin
  for n := 0 to TRIGGERS - 2 do
    if n + 1 < l.count then
      l.entry[n] := l.entry[n + 1];
    endif;
  endfor;
  l.count := l.count - 1;
  undefine l.entry[l.count];
end;

procedure drop(i: id_t);
begin
  assert trigger[i].place != DONE "record dropped twice";
  undefine trigger[i];
  trigger[i].place := DONE;
end;

-- dead time must see each channel in arrival order
procedure enter_flight(i: id_t);
begin
  for n: id_t do
    if n < i & (trigger[n].place = OPEN | trigger[n].place = CLOSED)
       & !source[trigger[i].channel].disordered then
      assert trigger[n].channel != trigger[i].channel
             "record overtook an earlier record of its channel";
    endif;
  endfor;
  trigger[i].place := FLIGHT;
  append(flight, i);
end;

-- slopes

function slope_stored(c: channel_t; k: index_t): boolean;
begin
  return !isundefined(lane[c].sloped) & !earlier_index(lane[c].sloped, k);
end;

function slope_target(c: channel_t): index_t;
var
  target: index_t;
  next: index_t;
begin
  target := NO_INTERVAL;
  for n: id_t do
    if n < lane[c].closed.count & target = NO_INTERVAL then
      if !slope_stored(c, trigger[lane[c].closed.entry[n]].interval) then
        target := trigger[lane[c].closed.entry[n]].interval;
      endif;
    endif;
  endfor;
  if lane[c].mode = LOCKED then
    if isundefined(lane[c].sloped) then
      next := lane[c].base;
    elsif isundefined(lane[c].base) then
      next := lane[c].sloped + 1;
    elsif earlier_index(lane[c].sloped, lane[c].base) then
      next := lane[c].base;
    else
      next := lane[c].sloped + 1;
    endif;
    if earlier_index(next, lane[c].latest) then
      if target = NO_INTERVAL then
        target := next;
      elsif earlier_index(next, target) then
        target := next;
      endif;
    endif;
  endif;
  return target;
end;

function slope_ready(c: channel_t): boolean;
var target: index_t;
begin
  target := slope_target(c);
  return target != NO_INTERVAL & master_known(target + 1);
end;

-- heap

function heap_count(): count_t;
var n: count_t;
begin
  n := 0;
  for i: id_t do
    if trigger[i].place = HEAP then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function least(r: id_t): boolean;
begin
  if trigger[r].place != HEAP then
    return false;
  endif;
  for i: id_t do
    if trigger[i].place = HEAP then
      if earlier(trigger[i].time, trigger[r].time) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function releasable(r: id_t): boolean;
begin
  return least(r) & have_watermark & earlier(trigger[r].time, watermark);
end;

function any_releasable(): boolean;
begin
  for r: id_t do
    if releasable(r) then
      return true;
    endif;
  endfor;
  return false;
end;

function drainable(c: channel_t): boolean;
begin
  return lane[c].closed.count > 0
         & slope_stored(c, trigger[lane[c].closed.entry[0]].interval);
end;

function core_busy(): boolean;
begin
  if flight.count > 0 | any_releasable() then
    return true;
  endif;
  for c: channel_t do
    if drainable(c) | slope_ready(c) then
      return true;
    endif;
  endfor;
  return false;
end;

-- watermark

procedure consider(var have: boolean; var low: tick_t; v: tick_t);
begin
  if !have then
    low := v;
  elsif earlier(v, low) then
    low := v;
  endif;
  have := true;
end;

procedure update_watermark();
var
  have: boolean;
  low: tick_t;
begin
  have := false;
  undefine low;
  for c: channel_t do
    if lane[c].mode = LOCKED then
      consider(have, low, master_time(lane[c].latest - 1));
    endif;
    for n: id_t do
      if n < lane[c].closed.count then
        consider(have, low, master_time(trigger[lane[c].closed.entry[n]].interval));
      endif;
    endfor;
  endfor;
  for n: id_t do
    if n < flight.count then
      consider(have, low, trigger[flight.entry[n]].time);
    endif;
  endfor;
  if have_master & master_known(master - 1) then
    consider(have, low, master_time(master - 1));
  endif;
  if have then
    if have_watermark then
      assert low >= watermark "watermark moved back";
    endif;
    watermark := low;
    have_watermark := true;
  endif;
  forget_master_bounds();
end;

-- lock

procedure flush_open(c: channel_t);
begin
  for i: id_t do
    if trigger[i].place = OPEN & trigger[i].channel = c then
      drop(i);
    endif;
  endfor;
end;

procedure flush_unbounded(c: channel_t);
var
  kept: list_t;
  i: id_t;
begin
  undefine kept;
  kept.count := 0;
  for n: id_t do
    if n < lane[c].closed.count then
      i := lane[c].closed.entry[n];
      if master_known(trigger[i].interval + 1) then
        append(kept, i);
      else
        drop(i);
      endif;
    endif;
  endfor;
  lane[c].closed := kept;
end;

procedure lose_lock(c: channel_t);
begin
  flush_open(c);
  flush_unbounded(c);
  lane[c].mode := SEEK;
  undefine lane[c].latest;
  undefine lane[c].base;
  if lane[c].closed.count = 0 then
    undefine lane[c].sloped;
  endif;
end;

procedure start_acquire(c: channel_t; k: index_t);
begin
  lane[c].mode := ACQUIRE;
  lane[c].first := k;
  lane[c].closing := false;
end;

procedure try_lock(c: channel_t);
var k: index_t;
begin
  k := lane[c].first;
  if !have_watermark | !earlier(master_time(k), watermark) then
    lane[c].mode := LOCKED;
    lane[c].latest := k + 1;
    lane[c].base := k;
    if lane[c].closed.count = 0 then
      lane[c].sloped := k - 1;
    endif;
    undefine lane[c].first;
    undefine lane[c].closing;
  else
    start_acquire(c, k + 1);
  endif;
end;

-- decode

procedure decode_master(j: index_t);
var steps: pulse_t;
begin
  if !have_master then
    have_master := true;
    master := j;
    first_master := j;
  else
    steps := mod4(j - master);
    if steps = 0 then
      steps := 4;
    endif;
    if steps = 1 then
      master := master + 1;
    else
      master := master + steps;
      for c: channel_t do
        if lane[c].mode = LOCKED then
          lose_lock(c);
        endif;
        lane[c].mode := SEEK;
        undefine lane[c].first;
        undefine lane[c].closing;
      endfor;
    endif;
    assert master = j "master marker index aliased";
  endif;

  for c: channel_t do
    if lane[c].mode = LOCKED then
      if master = lane[c].latest + 2 then
        lose_lock(c);
      endif;
    endif;
    if lane[c].mode = ACQUIRE then
      if lane[c].closing & master = lane[c].first + 1 then
        try_lock(c);
      endif;
    endif;
  endfor;
end;

procedure decode_channel_marker(c: channel_t; j: index_t);
var k: index_t;
begin
  if have_master then
    if mod4(master - j) = 0 then
      k := master;
    elsif mod4(master + 1 - j) = 0 then
      k := master + 1;
    else
      k := NO_INTERVAL;
    endif;

    if k = NO_INTERVAL then
      if lane[c].mode = LOCKED then
        lose_lock(c);
      endif;
      lane[c].mode := SEEK;
      undefine lane[c].first;
      undefine lane[c].closing;
      return;
    endif;
    assert k = j "channel marker paired with the wrong master marker";

    switch lane[c].mode
    case SEEK:
      start_acquire(c, k);
    case ACQUIRE:
      if lane[c].closing then
        error "channel marker while the acquisition waits for its master marker";
      elsif k = lane[c].first + 1 then
        lane[c].closing := true;
        if master = k then
          try_lock(c);
        endif;
      else
        start_acquire(c, k);
      endif;
    case LOCKED:
      if k = lane[c].latest + 1 then
        for i: id_t do
          if trigger[i].place = OPEN & trigger[i].channel = c then
            trigger[i].place := CLOSED;
            append(lane[c].closed, i);
          endif;
        endfor;
        lane[c].latest := k;
      else
        lose_lock(c);
        start_acquire(c, k);
      endif;
    endswitch;
  endif;
end;

procedure decode_trigger(c: channel_t; i: id_t);
var
  t: tick_t;
  k: index_t;
begin
  t := trigger[i].time;
  if lane[c].mode != LOCKED then
    drop(i);
  else
    k := lane[c].latest;
    if !earlier(t, local_time(k)) then
      trigger[i].place := OPEN;
      trigger[i].interval := k;
    elsif !earlier(t, local_time(k - 1)) then
      trigger[i].interval := k - 1;
      if lane[c].closed.count > 0 | !slope_stored(c, k - 1) then
        trigger[i].place := CLOSED;
        append(lane[c].closed, i);
      else
        enter_flight(i);
      endif;
    else
      drop(i);
    endif;
  endif;
end;

-- start

startstate "core ready"
begin
  for i: id_t do
    undefine trigger[i];
    trigger[i].place := UNSENT;
  endfor;
  sent := 0;
  for c: channel_t do
    undefine lane[c];
    lane[c].mode := SEEK;
    lane[c].closed.count := 0;
    undefine source[c];
    source[c].latest := -1;
    source[c].local := -SPAN;
    source[c].disordered := false;
  endfor;
  undefine flight;
  flight.count := 0;
  have_master := false;
  undefine master;
  undefine first_master;
  undefine lost_master;
  have_watermark := false;
  undefine watermark;
  lost_channel_used := false;
  lost_master_used := false;
  at_bound_used := false;
  beyond_used := false;
  work_at_marker := false;
end;

-- sender

procedure forget_trigger(c: channel_t);
begin
  if !isundefined(source[c].trigger) then
    if at_bound_used | source[c].trigger < (source[c].latest - 1) * SPAN then
      undefine source[c].trigger;
    endif;
  endif;
end;

-- The core finishes its work well within a marker interval, so a marker waits
-- while work that was pending after the previous marker is still pending.
function marker_may_come(): boolean;
begin
  return !(work_at_marker & core_busy());
end;

function master_may_send(): boolean;
begin
  for c: channel_t do
    if source[c].latest < -1 then
      return false;
    endif;
  endfor;
  return marker_may_come();
end;

rule "master marker"
  master_may_send()
==>
begin
  decode_master(0);
  shift(1);
  update_watermark();
  work_at_marker := core_busy();
end;

rule "master marker lost"
  master_may_send() & !lost_master_used
==>
begin
  lost_master_used := true;
  lost_master := 0;
  shift(1);
  update_watermark();
  work_at_marker := core_busy();
end;

ruleset c: channel_t do
  rule "channel marker"
    source[c].latest < 0 & marker_may_come()
  ==>
  begin
    source[c].latest := source[c].latest + 1;
    source[c].local := source[c].latest * SPAN;
    forget_trigger(c);
    decode_channel_marker(c, source[c].latest);
    update_watermark();
    work_at_marker := core_busy();
  end;

  rule "channel marker lost"
    source[c].latest < 0 & !lost_channel_used & marker_may_come()
  ==>
  begin
    lost_channel_used := true;
    source[c].latest := source[c].latest + 1;
    source[c].local := source[c].latest * SPAN;
    forget_trigger(c);
    update_watermark();
    work_at_marker := core_busy();
  end;

  ruleset t: tick_t; kind: kind_t do
    rule "trigger"
      sent < TRIGGERS
      & (kind = IN_ORDER
           -> t >= source[c].local & t <= (source[c].latest + 1) * SPAN)
      & (kind = AT_BOUND
           -> !at_bound_used & t >= (source[c].latest - 1) * SPAN
              & t < source[c].latest * SPAN
              & (isundefined(source[c].trigger) | t >= source[c].trigger))
      & (kind = BEYOND
           -> !beyond_used & t >= (source[c].latest - 2) * SPAN
              & t < (source[c].latest - 1) * SPAN)
    ==>
    var i: id_t;
    begin
      i := sent;
      sent := sent + 1;
      trigger[i].channel := c;
      trigger[i].time := t;
      switch kind
      case IN_ORDER:
        source[c].local := t;
      case AT_BOUND:
        at_bound_used := true;
      case BEYOND:
        beyond_used := true;
        source[c].disordered := true;
      endswitch;
      if !at_bound_used then
        source[c].trigger := t;
      endif;
      forget_trigger(c);
      decode_trigger(c, i);
      update_watermark();
    end;
  end;

  -- core

  rule "divider"
    slope_ready(c)
  ==>
  begin
    lane[c].sloped := slope_target(c);
    if !isundefined(lane[c].base) then
      if !earlier_index(lane[c].sloped, lane[c].base) then
        undefine lane[c].base;
      endif;
    endif;
    update_watermark();
  end;

  rule "closed list drains"
    drainable(c)
  ==>
  var i: id_t;
  begin
    i := lane[c].closed.entry[0];
    pop(lane[c].closed);
    enter_flight(i);
    if lane[c].closed.count = 0 & lane[c].mode != LOCKED then
      undefine lane[c].sloped;
    endif;
    update_watermark();
  end;
end;

rule "heap insert"
  flight.count > 0 & !any_releasable()
==>
var i: id_t;
begin
  i := flight.entry[0];
  pop(flight);
  if have_watermark & earlier(trigger[i].time, watermark) then
    error "record below the watermark at the heap";
  elsif heap_count() = HEAP_SIZE then
    drop(i);
  else
    trigger[i].place := HEAP;
    undefine trigger[i].interval;
  endif;
  update_watermark();
end;

ruleset r: id_t do
  rule "heap release"
    releasable(r)
  ==>
  begin
    for i: id_t do
      if trigger[i].place = OPEN | trigger[i].place = CLOSED
         | trigger[i].place = FLIGHT | trigger[i].place = HEAP then
        assert trigger[i].time >= trigger[r].time "released out of master-time order";
      endif;
    endfor;
    undefine trigger[r];
    trigger[r].place := DONE;
    update_watermark();
  end;
end;

-- checks

function closed_count(c: channel_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: id_t do
    if trigger[i].place = CLOSED & trigger[i].channel = c then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function flight_count(): count_t;
var n: count_t;
begin
  n := 0;
  for i: id_t do
    if trigger[i].place = FLIGHT then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "each waiting record is held exactly once"
  forall i: id_t do
    (trigger[i].place = CLOSED
       -> exists n: id_t do
            n < lane[trigger[i].channel].closed.count
            & lane[trigger[i].channel].closed.entry[n] = i
          endexists)
    & (trigger[i].place = FLIGHT
       -> exists n: id_t do n < flight.count & flight.entry[n] = i endexists)
    & (trigger[i].place = OPEN
       -> lane[trigger[i].channel].mode = LOCKED
          & trigger[i].interval = lane[trigger[i].channel].latest)
  endforall
  & forall c: channel_t do
      forall n: id_t do
        n < lane[c].closed.count
        -> trigger[lane[c].closed.entry[n]].place = CLOSED
           & trigger[lane[c].closed.entry[n]].channel = c
      endforall
    endforall
  & forall n: id_t do
      n < flight.count -> trigger[flight.entry[n]].place = FLIGHT
    endforall
  & forall c: channel_t do
      lane[c].closed.count = closed_count(c)
    endforall
  & flight.count = flight_count();

invariant "heap within its size"
  heap_count() <= HEAP_SIZE;

invariant "no record held past the window"
  forall i: id_t do
    trigger[i].place = UNSENT | trigger[i].place = DONE | trigger[i].time != OLD_TICK
  endforall;
