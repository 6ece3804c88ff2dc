-- lines are whole lines and every row needs one. row r of a descriptor is
-- line base + r * step, so a store tile of step 0 stands for
-- abs(stride) < bytes and step -1 for a negative stride. of three lines, a
-- tile takes line 0 or line 2 alone, lines 0 and 1 upwards or lines 2 and 1
-- downwards, so two ranges can be disjoint, equal, nested or meet in line
-- 1. row r runs on lane r and owns a partition, descriptor d owns tile slot
-- d, and the queue and slots never fill. transposed loads order as loads
-- and are left out, with apb, the tile registers and all timing.
--
-- l1d reads a line when it returns it and writes a store line when it
-- acknowledges it, in any order and after any delay.
--
-- after a core reset the core runs its whole program again, so a hang before
-- the reset is still found. the reset renames memory contents to 0.
--
-- the core keeps a store in the store buffer while a descriptor that does not
-- hold it in its set is incomplete, and drains stores to one line in order.
-- fault handler stores are made only while a fault is reported. a replay
-- takes the set again for queued younger descriptors and for younger tiles
-- whose replay is not yet issued, and replays are issued oldest first.
--
-- each switch below, set to true, brings back a rejected rule and must fail.

const
  desc_count: 2;
  row_count: 2;
  line_count: 3;
  sb_size: 2;
  entry_count: 2;
  scalar_count: 1;
  handler_count: 1;
  fault_count: 2;
  reset_count: 1;

  early_store_start: false;
  fence_counts_faulted_acks: false;
  replay_keeps_set: false;
  l1d_keeps_work_at_reset: false;
  replay_retakes_queued_only: false;
  replays_in_any_order: false;
  core_drains_younger: false;
  younger_by_acceptance: false;
  fence_ignores_ranges: false;
  fence_compares_base_lines: false;
  fence_ignores_negative_stride: false;
  touching_ranges_disjoint: false;
  check_order: true;

  handler_base: 1 + scalar_count;
  tile_base: handler_base + handler_count;
  value_count: tile_base + desc_count * row_count;

type
  desc_t: 0..desc_count - 1;
  row_t: 0..row_count - 1;
  line_t: 0..line_count - 1;
  step_t: -1..1;
  bound_t: 0..line_count;
  sb_t: 0..sb_size - 1;
  entry_t: 0..entry_count - 1;
  epoch_t: 0..reset_count;
  value_t: 0..value_count - 1;

  desc_state_t: enum { d_idle, d_queued, d_active, d_done };
  fault_state_t: enum { f_none, f_pending, f_reported, f_replay };
  row_state_t: enum { r_todo, r_sent, r_ok, r_bad };
  op_t: enum { op_load, op_store };

  desc_rec: record
    state: desc_state_t;
    op: op_t;
    base: line_t;
    step: step_t;
    snoop_set: array [sb_t] of boolean;
    row: array [row_t] of row_state_t;
    fault: fault_state_t;
    fault_row: row_t;
    expect: array [row_t] of value_t;
    before: array [line_t] of value_t;
  end;

  sb_rec: record
    valid: boolean;
    line: line_t;
    value: value_t;
    age: sb_t;
    handler: boolean;
    fault_of: desc_t;
    after: array [desc_t] of boolean;
  end;

  rob_rec: record
    busy: boolean;
    owner: desc_t;
    epoch: epoch_t;
  end;

  request_rec: record
    valid: boolean;
    line: line_t;
    entry: entry_t;
  end;

  store_rec: record
    valid: boolean;
    line: line_t;
    value: value_t;
  end;

var
  desc: array [desc_t] of desc_rec;
  sb: array [sb_t] of sb_rec;
  rob: array [row_t] of array [entry_t] of rob_rec;
  request: array [desc_t] of array [row_t] of array [epoch_t] of request_rec;
  store_line: array [desc_t] of array [row_t] of array [epoch_t] of store_rec;
  mem: array [line_t] of value_t;
  program_mem: array [line_t] of value_t;
  epoch: epoch_t;
  scalars_used: 0..scalar_count;
  handlers_used: 0..handler_count;
  faults_used: 0..fault_count;
  resets_used: 0..reset_count;

-- helpers

function row_line(d: desc_t; r: row_t): line_t;
begin
  return desc[d].base + r * desc[d].step;
end;

function tile_value(d: desc_t; r: row_t): value_t;
begin
  return tile_base + d * row_count + r;
end;

function overlapping(d: desc_t): boolean;
begin
  return desc[d].op = op_store & desc[d].step = 0;
end;

-- tile ranges

function range_low(d: desc_t): line_t;
begin
  if desc[d].step < 0 then return row_line(d, row_count - 1); else return desc[d].base; end;
end;

function range_high(d: desc_t): line_t;
begin
  if desc[d].step > 0 then return row_line(d, row_count - 1); else return desc[d].base; end;
end;

function ranges_overlap(a: desc_t; b: desc_t): boolean;
begin
  return range_low(a) <= range_high(b) & range_low(b) <= range_high(a);
end;

-- the fence's view of the ranges, which the switches can get wrong

function fence_high(d: desc_t): bound_t;
begin
  if fence_ignores_negative_stride then
    return desc[d].base + (row_count - 1) * (desc[d].step * desc[d].step);
  else
    return range_high(d);
  end;
end;

function fence_low(d: desc_t): line_t;
begin
  if fence_ignores_negative_stride then return desc[d].base; else return range_low(d); end;
end;

function fence_meets(a: desc_t; b: desc_t): boolean;
begin
  if fence_ignores_ranges then
    return true;
  elsif fence_compares_base_lines then
    return desc[a].base = desc[b].base;
  elsif touching_ranges_disjoint &
        fence_low(a) != fence_high(a) & fence_low(b) != fence_high(b) &
        (fence_high(a) = fence_low(b) | fence_high(b) = fence_low(a)) then
    return false;
  else
    return fence_low(a) <= fence_high(b) & fence_low(b) <= fence_high(a);
  end;
end;

function in_flight(d: desc_t): boolean;
begin
  return desc[d].state = d_active & exists r: row_t do desc[d].row[r] = r_sent end;
end;

function incomplete(d: desc_t): boolean;
begin
  return desc[d].state = d_queued | desc[d].state = d_active;
end;

function sb_used(): 0..sb_size;
var n: 0..sb_size;
begin
  n := 0;
  for e: sb_t do
    if sb[e].valid then n := n + 1; end;
  end;
  return n;
end;

function generator_busy(): boolean;
begin
  return exists d: desc_t do
    desc[d].state = d_active & exists r: row_t do desc[d].row[r] = r_todo end
  end;
end;

function fault_open(): boolean;
begin
  return exists d: desc_t do
    desc[d].state = d_active & desc[d].fault != f_none
  end;
end;

function rows_finished(d: desc_t): boolean;
begin
  return forall r: row_t do desc[d].row[r] = r_ok | desc[d].row[r] = r_bad end;
end;

function store_fence(d: desc_t): boolean;
begin
  return exists q: desc_t do
    q < d & desc[q].state = d_active & desc[q].op = op_store & fence_meets(q, d)
  end;
end;

function tile_fence(d: desc_t): boolean;
begin
  return exists q: desc_t do q < d & desc[q].state = d_active & fence_meets(q, d) end;
end;

function tag_in_flight(r: row_t; e: entry_t): boolean;
begin
  return exists d: desc_t do exists p: epoch_t do
    request[d][r][p].valid & request[d][r][p].entry = e
  end end;
end;

procedure clear_desc(d: desc_t; s: desc_state_t);
begin
  undefine desc[d];
  desc[d].state := s;
end;

procedure clear_sb(e: sb_t);
begin
  undefine sb[e];
  sb[e].valid := false;
end;

procedure clear_rob(r: row_t; e: entry_t);
begin
  undefine rob[r][e];
  rob[r][e].busy := false;
end;

procedure take_set(d: desc_t);
begin
  for e: sb_t do
    desc[d].snoop_set[e] := sb[e].valid;
  end;
end;

-- program order of stores and expected load data

procedure apply_tile(d: desc_t; first: row_t);
begin
  for r: row_t do
    if r >= first then
      if desc[d].op = op_store then
        program_mem[row_line(d, r)] := tile_value(d, r);
      else
        desc[d].expect[r] := program_mem[row_line(d, r)];
      end;
    end;
  end;
end;

-- a cancelled store tile leaves in each of its lines whatever reached l1d

function from_tile(v: value_t; d: desc_t): boolean;
begin
  return v >= tile_value(d, 0) & v <= tile_value(d, row_count - 1);
end;

procedure forget_tile(d: desc_t);
begin
  for l: line_t do
    if from_tile(program_mem[l], d) then program_mem[l] := mem[l]; end;
  end;
  for q: desc_t do
    if desc[q].state = d_queued then
      for l: line_t do
        if from_tile(desc[q].before[l], d) then desc[q].before[l] := mem[l]; end;
      end;
      if desc[q].op = op_load then
        for r: row_t do
          if from_tile(desc[q].expect[r], d) then desc[q].expect[r] := mem[row_line(q, r)]; end;
        end;
      end;
    end;
  end;
end;

-- row finish and fault record

procedure finish_row(d: desc_t; r: row_t; fault: boolean);
begin
  if fault then
    desc[d].row[r] := r_bad;
    if desc[d].fault = f_none then
      desc[d].fault := f_pending;
    end;
  else
    desc[d].row[r] := r_ok;
  end;
end;

startstate "reset"
begin
  for d: desc_t do clear_desc(d, d_idle); end;
  for e: sb_t do clear_sb(e); end;
  for r: row_t do for e: entry_t do clear_rob(r, e); end; end;
  for d: desc_t do for r: row_t do for p: epoch_t do
    undefine request[d][r][p];
    request[d][r][p].valid := false;
    undefine store_line[d][r][p];
    store_line[d][r][p].valid := false;
  end; end; end;
  for l: line_t do
    mem[l] := 0;
    program_mem[l] := 0;
  end;
  epoch := 0;
  scalars_used := 0;
  handlers_used := 0;
  faults_used := 0;
  resets_used := 0;
end;

-- core sends a descriptor

ruleset d: desc_t; op: op_t; base: line_t; step: step_t do
  rule "descriptor accepted"
    desc[d].state = d_idle & forall q: desc_t do q < d -> desc[q].state != d_idle end &
    (step = 0 -> base != 1) & (step = 1 -> base = 0) & (step = -1 -> base = line_count - 1)
  ==>
  begin
    desc[d].state := d_queued;
    desc[d].op := op;
    desc[d].base := base;
    desc[d].step := step;
    take_set(d);
    for r: row_t do desc[d].row[r] := r_todo; end;
    desc[d].fault := f_none;
    desc[d].before := program_mem;
    apply_tile(d, 0);
  end;
end;

-- core stores, from the program or from the fault handler

ruleset line: line_t; handler: boolean do
  rule "scalar store enters the store buffer"
    sb_used() < sb_size &
    (handler -> (handlers_used < handler_count &
                 exists d: desc_t do desc[d].state = d_active & desc[d].fault = f_reported end)) &
    (!handler -> scalars_used < scalar_count)
  ==>
  var slot: sb_t;
  begin
    for e: sb_t do
      if !sb[e].valid then slot := e; end;
    end;
    sb[slot].valid := true;
    sb[slot].line := line;
    sb[slot].age := sb_used() - 1;
    sb[slot].handler := handler;
    undefine sb[slot].fault_of;
    for d: desc_t do
      if handler & desc[d].state = d_active & desc[d].fault = f_reported then
        sb[slot].fault_of := d;
      end;
    end;
    if younger_by_acceptance then
      for d: desc_t do sb[slot].after[d] := incomplete(d); end;
    end;
    if handler then
      sb[slot].value := handler_base + handlers_used;
      handlers_used := handlers_used + 1;
    else
      sb[slot].value := 1 + scalars_used;
      scalars_used := scalars_used + 1;
    end;
    program_mem[line] := sb[slot].value;
  end;
end;

ruleset e: sb_t do
  rule "store buffer drains an entry"
    sb[e].valid &
    !(exists o: sb_t do sb[o].valid & sb[o].line = sb[e].line & sb[o].age < sb[e].age end) &
    (!core_drains_younger & !younger_by_acceptance ->
      forall d: desc_t do incomplete(d) -> desc[d].snoop_set[e] end) &
    (younger_by_acceptance -> forall d: desc_t do incomplete(d) -> !sb[e].after[d] end)
  ==>
  begin
    assert !(exists d: desc_t do incomplete(d) & !desc[d].snoop_set[e] & desc[d].op = op_store &
             exists r: row_t do row_line(d, r) = sb[e].line & desc[d].row[r] != r_ok end end)
      "scalar store drained before an older tile store to its line";
    mem[sb[e].line] := sb[e].value;
    for o: sb_t do
      if sb[o].valid & sb[o].age > sb[e].age then sb[o].age := sb[o].age - 1; end;
    end;
    clear_sb(e);
    for d: desc_t do
      if incomplete(d) then desc[d].snoop_set[e] := false; end;
    end;
  end;
end;

-- tile start rules and replay

ruleset d: desc_t do
  rule "descriptor starts"
    desc[d].state = d_queued &
    (forall q: desc_t do q < d -> desc[q].state != d_queued end) &
    !generator_busy() & !fault_open() &
    (desc[d].op = op_load -> (fence_counts_faulted_acks | !store_fence(d))) &
    (desc[d].op = op_store -> (early_store_start | !tile_fence(d)))
  ==>
  begin
    desc[d].state := d_active;
    undefine desc[d].before;
  end;
end;

ruleset d: desc_t do
  rule "replay issued again"
    desc[d].state = d_active & desc[d].fault = f_replay & !generator_busy() &
    (!replays_in_any_order ->
      !(exists q: desc_t do q < d & desc[q].state = d_active & desc[q].fault = f_replay end))
  ==>
  begin
    for r: row_t do
      if r >= desc[d].fault_row then desc[d].row[r] := r_todo; end;
    end;
    desc[d].fault := f_none;
    undefine desc[d].fault_row;
  end;
end;

-- line requests and store lines

ruleset d: desc_t; r: row_t do
  rule "row issued"
    desc[d].state = d_active & desc[d].row[r] = r_todo &
    (forall q: row_t do (q < r & q % 2 = r % 2) -> desc[d].row[q] != r_todo end) &
    !(exists e: sb_t do desc[d].snoop_set[e] & sb[e].line = row_line(d, r) end) &
    (overlapping(d) & r > 0 -> (desc[d].row[r - 1] = r_ok | desc[d].row[r - 1] = r_bad)) &
    (fence_counts_faulted_acks & desc[d].op = op_load ->
      forall q: desc_t do (q < d & desc[q].state = d_active & desc[q].op = op_store &
                           fence_meets(q, d)) -> rows_finished(q) end)
  ==>
  var slot: entry_t;
      found: boolean;
  begin
    if check_order then
      if desc[d].op = op_load then
        assert forall q: desc_t do
                 q < d -> !(incomplete(q) & desc[q].op = op_store & ranges_overlap(q, d)) end
          "load line requested before an older overlapping store tile completed";
      else
        assert forall q: desc_t do q < d -> !(incomplete(q) & ranges_overlap(q, d)) end
          "store line issued before an older overlapping tile completed";
      end;
    end;

    if desc[d].op = op_load then
      found := false;
      for e: entry_t do
        if !rob[r][e].busy & !found then
          slot := e;
          found := true;
        end;
      end;
      assert found "reorder free list empty";
      assert !tag_in_flight(r, slot) "request tag already in flight";
      rob[r][slot].busy := true;
      rob[r][slot].owner := d;
      rob[r][slot].epoch := epoch;
      request[d][r][epoch].valid := true;
      request[d][r][epoch].line := row_line(d, r);
      request[d][r][epoch].entry := slot;
    else
      assert !(exists p: epoch_t do store_line[d][r][p].valid end) "store tag already in flight";
      store_line[d][r][epoch].valid := true;
      store_line[d][r][epoch].line := row_line(d, r);
      store_line[d][r][epoch].value := tile_value(d, r);
    end;
    desc[d].row[r] := r_sent;
  end;
end;

-- l1d returns a line

ruleset d: desc_t; r: row_t; p: epoch_t; fault: boolean do
  rule "line returned"
    request[d][r][p].valid & (fault -> faults_used < fault_count)
  ==>
  var e: entry_t;
  begin
    e := request[d][r][p].entry;
    assert rob[r][e].busy "return names no waiting line";
    assert rob[r][e].owner = d & rob[r][e].epoch = p "return charged to another request";
    assert desc[d].state = d_active & desc[d].row[r] = r_sent "return not expected by its tile";
    if !fault then
      assert mem[request[d][r][p].line] = desc[d].expect[r] "load data is not the newest older store";
    else
      faults_used := faults_used + 1;
    end;
    clear_rob(r, e);
    undefine request[d][r][p];
    request[d][r][p].valid := false;
    finish_row(d, r, fault);
  end;
end;

-- l1d writes a store line and acknowledges it

ruleset d: desc_t; r: row_t; p: epoch_t; fault: boolean do
  rule "store line acknowledged"
    store_line[d][r][p].valid & (fault -> faults_used < fault_count)
  ==>
  begin
    assert p = epoch & desc[d].state = d_active & desc[d].op = op_store &
           desc[d].row[r] = r_sent "acknowledgement not expected by its tile";
    if !fault then
      assert !(exists q: desc_t do q < d & incomplete(q) & desc[q].op = op_store &
               exists s: row_t do row_line(q, s) = row_line(d, r) & desc[q].row[s] != r_ok end end)
        "store line written before an older tile store to its line";
      assert !(exists s: row_t do s < r & row_line(d, s) = row_line(d, r) &
               (desc[d].row[s] = r_todo | desc[d].row[s] = r_sent) end)
        "store line written before an earlier row of its tile";
      assert !(exists e: sb_t do desc[d].snoop_set[e] & sb[e].line = row_line(d, r) end)
        "store line written before an older scalar store";
      mem[store_line[d][r][p].line] := store_line[d][r][p].value;
    else
      faults_used := faults_used + 1;
    end;
    undefine store_line[d][r][p];
    store_line[d][r][p].valid := false;
    finish_row(d, r, fault);
  end;
end;

-- completion and fault report

ruleset d: desc_t do
  rule "tile completes"
    desc[d].state = d_active & desc[d].fault = f_none &
    forall r: row_t do desc[d].row[r] = r_ok end
  ==>
  begin
    clear_desc(d, d_done);
  end;

  rule "fault reported"
    desc[d].state = d_active & desc[d].fault = f_pending & rows_finished(d) &
    !(exists q: desc_t do desc[q].state = d_active & desc[q].fault = f_reported end) &
    !(exists q: desc_t do q < d & desc[q].state = d_active & desc[q].fault = f_pending end)
  ==>
  var low: row_t;
  begin
    for r: row_t do
      if desc[d].row[r] = r_bad & !(exists q: row_t do q < r & desc[d].row[q] = r_bad end) then
        low := r;
      end;
    end;
    desc[d].fault_row := low;
    desc[d].fault := f_reported;
  end;
end;

-- core answers the fault

ruleset d: desc_t; cancel: boolean do
  rule "fault answered"
    desc[d].state = d_active & desc[d].fault = f_reported &
    (!cancel -> forall e: sb_t do sb[e].valid -> (desc[d].snoop_set[e] | sb[e].handler) end)
  ==>
  var found: boolean;
  begin
    if cancel then
      if desc[d].op = op_store then
        forget_tile(d);
      end;
      clear_desc(d, d_done);
    else
      -- the handler's stores of this report follow every tile that has
      -- started, younger ones too, since those never hold them in a set.
      -- no program store younger than the tile exists at a replay, so the
      -- order before them is the first queued descriptor's snapshot, or else
      -- the current one.
      found := false;
      for q: desc_t do
        if q > d & desc[q].state = d_queued & !found then
          program_mem := desc[q].before;
          found := true;
        end;
      end;
      for age: sb_t do
        for e: sb_t do
          if sb[e].valid & sb[e].age = age & sb[e].handler & sb[e].fault_of = d &
             !desc[d].snoop_set[e] then
            program_mem[sb[e].line] := sb[e].value;
          end;
        end;
      end;
      apply_tile(d, desc[d].fault_row);
      if !replay_keeps_set then
        take_set(d);
      end;
      for q: desc_t do
        if q > d & desc[q].state = d_queued then
          if !replay_keeps_set then
            take_set(q);
          end;
          desc[q].before := program_mem;
          apply_tile(q, 0);
        end;
        if q > d & desc[q].state = d_active & desc[q].fault = f_replay & !replay_retakes_queued_only then
          take_set(q);
          apply_tile(q, desc[q].fault_row);
        end;
      end;
      desc[d].fault := f_replay;
    end;
  end;
end;

-- core reset

rule "core reset"
  resets_used < reset_count
==>
begin
  resets_used := resets_used + 1;
  epoch := epoch + 1;
  for d: desc_t do clear_desc(d, d_idle); end;
  for e: sb_t do clear_sb(e); end;
  for r: row_t do for e: entry_t do clear_rob(r, e); end; end;
  if !l1d_keeps_work_at_reset then
    for d: desc_t do for r: row_t do for p: epoch_t do
      undefine request[d][r][p];
      request[d][r][p].valid := false;
      undefine store_line[d][r][p];
      store_line[d][r][p].valid := false;
    end; end; end;
  end;
  for l: line_t do
    mem[l] := 0;
    program_mem[l] := 0;
  end;
  scalars_used := 0;
  handlers_used := 0;
  faults_used := 0;
end;

-- properties

cover "a row waits on a snoop match"
  exists d: desc_t do exists r: row_t do exists e: sb_t do
    desc[d].state = d_active & desc[d].row[r] = r_todo & desc[d].snoop_set[e] &
    sb[e].line = row_line(d, r)
  end end end;

cover "a younger store waits behind a tile"
  exists d: desc_t do exists e: sb_t do
    incomplete(d) & sb[e].valid & !desc[d].snoop_set[e]
  end end;

cover "a handler store holds a replayed tile"
  exists d: desc_t do exists e: sb_t do
    desc[d].state = d_active & desc[d].fault = f_replay & sb[e].valid & sb[e].handler &
    desc[d].snoop_set[e]
  end end;

cover "two tiles are faulted"
  forall d: desc_t do desc[d].state = d_active & desc[d].fault != f_none end;

cover "both entries of a partition are in use"
  exists r: row_t do forall e: entry_t do rob[r][e].busy end end;

cover "a store runs beside an older load in flight"
  exists q: desc_t do exists d: desc_t do
    q < d & in_flight(q) & desc[q].op = op_load & desc[d].state = d_active & desc[d].op = op_store
  end end;

cover "a store runs beside an older store in flight"
  exists q: desc_t do exists d: desc_t do
    q < d & in_flight(q) & desc[q].op = op_store & desc[d].state = d_active & desc[d].op = op_store
  end end;

cover "a load runs beside an older store in flight"
  exists q: desc_t do exists d: desc_t do
    q < d & in_flight(q) & desc[q].op = op_store & desc[d].state = d_active & desc[d].op = op_load
  end end;

cover "a load runs beside an older store tile with a faulted line"
  exists q: desc_t do exists d: desc_t do
    q < d & desc[q].state = d_active & desc[q].op = op_store & desc[q].fault != f_none &
    in_flight(d) & desc[d].op = op_load
  end end;

cover "a tile runs beside an older store of negative stride"
  exists q: desc_t do exists d: desc_t do
    q < d & in_flight(q) & desc[q].op = op_store & desc[q].step < 0 & desc[d].state = d_active
  end end;

cover "a tile waits on an older range that meets its own in one line"
  exists q: desc_t do exists d: desc_t do
    q < d & desc[q].state = d_active & desc[d].state = d_queued &
    (desc[q].op = op_store | desc[d].op = op_store) &
    range_low(q) != range_high(q) & range_low(d) != range_high(d) &
    (range_high(q) = range_low(d) | range_high(d) = range_low(q)) &
    !generator_busy() & !fault_open()
  end end;

cover "a tile waits on an older store of negative stride"
  exists q: desc_t do exists d: desc_t do
    q < d & desc[q].state = d_active & desc[q].op = op_store & desc[q].step < 0 &
    desc[d].state = d_queued & ranges_overlap(q, d) & !generator_busy() & !fault_open()
  end end;

invariant "one owner per reorder entry"
  forall r: row_t do forall e: entry_t do
    rob[r][e].busy ->
      (request[rob[r][e].owner][r][rob[r][e].epoch].valid &
       request[rob[r][e].owner][r][rob[r][e].epoch].entry = e)
  end end;

invariant "one request per row"
  forall d: desc_t do forall r: row_t do
    (request[d][r][epoch].valid | store_line[d][r][epoch].valid) ->
      (desc[d].state = d_active & desc[d].row[r] = r_sent)
  end end;

invariant "memory follows program order when idle"
  (forall d: desc_t do !incomplete(d) end & sb_used() = 0) ->
    forall l: line_t do mem[l] = program_mem[l] end;

liveness "every descriptor completes"
  forall d: desc_t do desc[d].state = d_done end;
