-- node n has children 2n and 2n+1, level k holds nodes 2^k to 2^(k+1)-1

const
  NODES: 7;
  LAST: 2;
  TIMES: 3;

type
  node_t: 1..NODES;
  level_t: 0..LAST;
  time_t: 0..TIMES-1;
  mark_t: 0..TIMES;
  vac_t: 0..NODES;
  count_t: 0..NODES;
  phase_t: 0..3;
  kind_t: enum { INSERT, SIFT };

  entry_t: record
    valid: boolean;
    time: time_t;
    vac: vac_t;
  end;

  -- in-flight operation registers of one level
  stage_t: record
    busy: boolean;
    kind: kind_t;
    carry: boolean;
    time: time_t;
    node: node_t;
    vac: vac_t;
    resident: entry_t;
    child_a: entry_t;
    child_b: entry_t;
  end;

  -- write register of one level; storage takes it one cycle after the
  -- compare, and the level above reads it as the forwarded entry
  forward_t: record
    valid: boolean;
    node: node_t;
    entry: entry_t;
  end;

  storage_t: array [node_t] of entry_t;
  writes_t: array [level_t] of forward_t;

var
  phase: phase_t;
  heap: storage_t;
  stage: array [level_t] of stage_t;
  forward: writes_t;
  watermark: mark_t;
  contents: array [time_t] of count_t;
  last_time: time_t;

function level_of(n: node_t): level_t;
begin
  if n = 1 then
    return 0;
  elsif n <= 3 then
    return 1;
  else
    return 2;
  endif;
end;

function subtree(k: level_t): count_t;
begin
  if k = 0 then
    return 7;
  elsif k = 1 then
    return 3;
  else
    return 1;
  endif;
end;

function empty_below(n: node_t): count_t;
var total: count_t;
begin
  total := 0;
  if !heap[n].valid then
    total := 1;
  endif;
  if level_of(n) < LAST then
    total := total + empty_below(2 * n) + empty_below(2 * n + 1);
  endif;
  return total;
end;

function stored(t: time_t): count_t;
var total: count_t;
begin
  total := 0;
  for n: node_t do
    if heap[n].valid & heap[n].time = t then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

-- storage as the pipeline sees it, with the pending write on top
function current(h: storage_t; f: writes_t; n: node_t): entry_t;
var k: level_t;
begin
  k := level_of(n);
  if k > 0 & f[k].valid & f[k].node = n then
    return f[k].entry;
  endif;
  return h[n];
end;

function held(): count_t;
var total: count_t;
begin
  total := 0;
  for t: time_t do
    total := total + contents[t];
  endfor;
  return total;
end;

function pipeline_idle(): boolean;
begin
  for k: level_t do
    if stage[k].busy | forward[k].valid then
      return false;
    endif;
  endfor;
  return true;
end;

-- compare cycle of level k and read cycle of child B (three-cycle schedule)
function compare_phase(k: level_t): phase_t;
begin
  return (3 + 3 * k) % 4;
end;

function read_b_phase(k: level_t): phase_t;
begin
  return (1 + 3 * k) % 4;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.busy := false;
end;

procedure set_entry(var e: entry_t; valid: boolean; t: time_t; vac: vac_t);
begin
  undefine e;
  e.valid := valid;
  if valid then
    e.time := t;
  endif;
  e.vac := vac;
end;

-- one core cycle; insert = TIMES means no insert offered
procedure cycle(offered: mark_t; ready: boolean; step: boolean);
var
  insert: mark_t;
  old_heap: storage_t;
  old_stage: array [level_t] of stage_t;
  old_forward: writes_t;
  accesses: array [level_t] of 0..3;
  written: array [level_t] of boolean;
  s: stage_t;
  a: entry_t;
  b: entry_t;
  m: entry_t;
  result: entry_t;
  n: node_t;
  next_node: node_t;
  here: entry_t;
  above: entry_t;
  below: entry_t;
  has_child: boolean;
  go_on: boolean;
  take_a: boolean;
  small: time_t;
  big: time_t;
  root: entry_t;
  releasable: boolean;
  release: boolean;
begin
  insert := offered;
  old_heap := heap;
  old_stage := stage;
  old_forward := forward;
  for k: level_t do
    accesses[k] := 0;
    written[k] := false;
  endfor;

  -- pending writes reach storage
  for k: level_t do
    if k > 0 & old_forward[k].valid then
      heap[old_forward[k].node] := old_forward[k].entry;
      accesses[k] := accesses[k] + 1;
    endif;
  endfor;

  -- compare and write
  for k: level_t do
    s := old_stage[k];
    if s.busy & phase = compare_phase(k) then
      n := s.node;
      here := current(old_heap, old_forward, n);
      assert s.vac = here.vac "vacancy register differs from storage";
      has_child := k < LAST;
      if has_child then
        a := s.child_a;
        b := s.child_b;
        if old_forward[k + 1].valid & old_forward[k + 1].node = 2 * n then
          a := old_forward[k + 1].entry;
        endif;
        if old_forward[k + 1].valid & old_forward[k + 1].node = 2 * n + 1 then
          b := old_forward[k + 1].entry;
        endif;
        assert a = current(old_heap, old_forward, 2 * n) "stale child A after forwarding";
        assert b = current(old_heap, old_forward, 2 * n + 1) "stale child B after forwarding";
      endif;

      go_on := false;
      undefine result;
      if s.kind = INSERT then
        assert s.vac > 0 "insert into a full subtree";
        assert s.resident.valid = here.valid "resident register differs";
        if !s.resident.valid then
          set_entry(result, true, s.time, s.vac - 1);
        else
          assert s.resident.time = here.time "resident register differs";
          if s.time < s.resident.time then
            small := s.time;
            big := s.resident.time;
          else
            small := s.resident.time;
            big := s.time;
          endif;
          set_entry(result, true, small, s.vac - 1);
          assert has_child "insert reached a full leaf";
          if a.vac > 0 then
            m := a;
            next_node := 2 * n;
          else
            m := b;
            next_node := 2 * n + 1;
          endif;
          assert m.vac > 0 "insert steered into a full subtree";
          go_on := true;
        endif;
      else
        undefine m;
        if has_child then
          take_a := a.valid & (!b.valid | a.time <= b.time);
          if take_a then
            m := a;
            next_node := 2 * n;
          elsif b.valid then
            m := b;
            next_node := 2 * n + 1;
          endif;
        endif;
        if isundefined(m.valid) then
          if s.carry then
            set_entry(result, true, s.time, s.vac);
          else
            set_entry(result, false, 0, s.vac + 1);
          endif;
        elsif s.carry & s.time <= m.time then
          set_entry(result, true, s.time, s.vac);
        elsif s.carry then
          set_entry(result, true, m.time, s.vac);
          go_on := true;
        else
          set_entry(result, true, m.time, s.vac + 1);
          go_on := true;
        endif;
      endif;

      -- heap order and vacancy at every write
      assert result.vac <= subtree(k) "vacancy above subtree size";
      if k > 0 then
        above := current(old_heap, old_forward, n / 2);
        assert !result.valid | above.valid "record below an empty node";
        assert !result.valid | above.time <= result.time "heap order broken above";
      endif;
      if has_child then
        for c := 2 * n to 2 * n + 1 do
          below := current(old_heap, old_forward, c);
          if below.valid then
            assert result.valid "empty node above a record";
            assert result.time <= below.time "heap order broken below";
          endif;
        endfor;
      endif;

      -- the root is a register and takes its write at once
      if k = 0 then
        heap[n] := result;
      else
        written[k] := true;
        forward[k].valid := true;
        forward[k].node := n;
        forward[k].entry := result;
      endif;
      clear_stage(stage[k]);

      -- the level below takes its registers on every compare
      if k < LAST then
        assert !old_stage[k + 1].busy "next level register still busy";
      endif;

      if go_on then
        undefine stage[k + 1];
        stage[k + 1].busy := true;
        stage[k + 1].kind := s.kind;
        stage[k + 1].node := next_node;
        stage[k + 1].vac := m.vac;
        if s.kind = INSERT then
          stage[k + 1].carry := true;
          stage[k + 1].time := big;
          stage[k + 1].resident.valid := m.valid;
          if m.valid then
            stage[k + 1].resident.time := m.time;
          endif;
        else
          stage[k + 1].carry := s.carry;
          if s.carry then
            stage[k + 1].time := s.time;
          endif;
        endif;
        -- read child A of the next node in this same cycle
        if k + 1 < LAST then
          stage[k + 1].child_a := old_heap[2 * next_node];
        endif;
      endif;

      -- the read is made on every compare, also when the operation settles
      if k + 1 < LAST then
        accesses[k + 2] := accesses[k + 2] + 1;
      endif;
    endif;
  endfor;

  -- read child B
  for k: level_t do
    if k < LAST & old_stage[k].busy & phase = read_b_phase(k) then
      stage[k].child_b := old_heap[2 * old_stage[k].node + 1];
      accesses[k + 1] := accesses[k + 1] + 1;
    endif;
  endfor;

  -- root slot
  if phase = 0 then
    root := old_heap[1];
    assert root.vac + held() = NODES "root vacancy differs from occupancy";
    releasable := root.valid & root.time < watermark;
    release := releasable & ready;
    if insert < TIMES & insert < watermark then
      insert := TIMES;
    endif;
    if insert < TIMES & !release & root.vac = 0 then
      insert := TIMES;
    endif;

    if release then
      for t: time_t do
        if contents[t] > 0 then
          assert t >= root.time "released record is not the least";
        endif;
      endfor;
      assert contents[root.time] > 0 "released record was never inserted";
      assert last_time <= root.time "released sequence out of order";
      contents[root.time] := contents[root.time] - 1;
      last_time := root.time;
    endif;
    if insert < TIMES then
      contents[insert] := contents[insert] + 1;
    endif;

    assert !old_stage[0].busy "root register still busy";
    if release | insert < TIMES then
      undefine stage[0];
      stage[0].busy := true;
      stage[0].node := 1;
      stage[0].vac := root.vac;
      if release then
        stage[0].kind := SIFT;
        stage[0].carry := insert < TIMES;
        if insert < TIMES then
          stage[0].time := insert;
        endif;
      else
        stage[0].kind := INSERT;
        stage[0].carry := true;
        stage[0].time := insert;
        stage[0].resident.valid := root.valid;
        if root.valid then
          stage[0].resident.time := root.time;
        endif;
      endif;
      stage[0].child_a := old_heap[2];
      accesses[1] := accesses[1] + 1;
    endif;

    if step & watermark < TIMES then
      watermark := watermark + 1;
    endif;
  endif;

  -- one access per level and cycle
  for k: level_t do
    assert accesses[k] <= 1 "two accesses to one level in a cycle";
    if !written[k] then
      undefine forward[k];
      forward[k].valid := false;
    endif;
  endfor;

  phase := (phase + 1) % 4;
end;

startstate "initialized"
begin
  phase := 0;
  for n: node_t do
    set_entry(heap[n], false, 0, subtree(level_of(n)));
  endfor;
  for k: level_t do
    clear_stage(stage[k]);
    undefine forward[k];
    forward[k].valid := false;
  endfor;
  watermark := 0;
  for t: time_t do
    contents[t] := 0;
  endfor;
  last_time := 0;
end;

ruleset insert: mark_t do
  ruleset ready: boolean do
    ruleset step: boolean do
      rule "slot"
        phase = 0
      ==>
      begin
        cycle(insert, ready, step);
      end;
    end;
  end;
end;

rule "cycle"
  phase != 0
==>
begin
  cycle(TIMES, false, false);
end;

-- checks at rest
invariant "vacancy counts exact when idle"
  pipeline_idle() ->
  forall n: node_t do heap[n].vac = empty_below(n) endforall;

invariant "no record lost or duplicated when idle"
  pipeline_idle() ->
  forall t: time_t do stored(t) = contents[t] endforall;

liveness "heap can always drain"
  pipeline_idle() & held() = 0;
