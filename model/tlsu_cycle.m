-- addresses count 32-byte cells, two to a line, so rows can need line b or
-- overlap by half a line. the program is two descriptors, one with aligned
-- rows in lines 0 and 1 and the other of eight shapes. five lie in lines 0
-- and 1: aligned rows, one two-line row, stride 0, stride 32 with 64-byte
-- rows, and three 32-byte rows of which rows 0 and 2 share lane 0. the other
-- three reach line 2: two 32-byte rows of stride -32 in line 2 alone, aligned
-- rows in lines 1 and 2, and aligned rows of stride -64 from line 2 to line
-- 1. these three are left out of programs of two loads, because a load never
-- waits on a load. row r owns partition r and descriptor d owns slot d, so
-- the queue and slots never fill.
--
-- each cycle has at most one l1d event (a return or an acknowledgement) and
-- one core event. l1d reads a line in the cycle it returns it and writes a
-- store line in the cycle it acknowledges it. a store row command puts its
-- lines into the store merge at once, so the trf read latency is left out.
-- the merge holds two lines a lane and takes a row once its lines fit, so a
-- one-line row can follow a line that waits for l1d. a row sees its returns
-- and acknowledgements one cycle later, and its entry is free for the cycle
-- after that.
--
-- the set is loaded from the snoop port in the cycle the descriptor or its
-- replay is accepted, and the compare uses the registered copy. a two-line
-- store row is compared line by line and sent as one command after line b.
-- core reset, fault handler stores and apb are left to the message model,
-- and the core follows the same rules as there. the tile registers are left
-- out.

const
  desc_count: 2;
  sb_size: 1;
  entry_count: 2;
  scalar_count: 2;
  fault_count: 1;

  untagged_acks: false;
  set_from_input_register: false;
  store_compares_line_a_only: false;
  core_drains_younger: false;
  early_store_start: false;
  early_load_start: false;
  fence_ignores_ranges: false;
  fence_compares_base_lines: false;
  fence_ignores_negative_stride: false;
  touching_ranges_disjoint: false;
  check_order: true;

  tile_base: 1 + scalar_count;
  value_count: tile_base + desc_count * 3;

type
  desc_t: 0..desc_count - 1;
  generator_t: 0..desc_count;
  lane_t: 0..1;
  row_t: 0..2;
  rows_t: 0..3;
  half_t: 0..1;
  entry_t: 0..entry_count - 1;
  cell_t: 0..5;
  line_t: 0..2;
  bound_t: 0..3;
  shape_t: 0..7;
  stride_t: -2..2;
  sb_t: 0..sb_size - 1;
  value_t: 0..value_count - 1;
  order_t: 0..2;

  desc_state_t: enum { d_idle, d_queued, d_active, d_done };
  fault_state_t: enum { f_none, f_pending, f_reported, f_replay };
  line_state_t: enum { l_none, l_out, l_ok, l_bad };
  op_t: enum { op_load, op_store };
  event_t: enum { e_none, e_desc, e_store, e_drain, e_replay, e_cancel };
  target_t: 0..24;

  desc_rec: record
    state: desc_state_t;
    op: op_t;
    shape: shape_t;
    snoop_set: array [sb_t] of boolean;
    port_set: array [sb_t] of boolean;
    lines: array [row_t] of array [half_t] of line_state_t;
    entry: array [row_t] of entry_t;
    fault: fault_state_t;
    fault_row: row_t;
    before: array [cell_t] of value_t;
  end;

  request_rec: record
    valid: boolean;
    desc: desc_t;
    row: row_t;
    half: half_t;
    entry: entry_t;
  end;

  merge_rec: record
    valid: boolean;
    desc: desc_t;
    row: row_t;
    half: half_t;
  end;

  pool_rec: record
    valid: boolean;
    desc: desc_t;
  end;

  rob_rec: record
    busy: boolean;
    owner: desc_t;
  end;

  sb_rec: record
    valid: boolean;
    line: line_t;
    cell: cell_t;
    value: value_t;
  end;

  snoop_reg_rec: record
    valid: boolean;
    line: line_t;
  end;

  sb_array: array [sb_t] of sb_rec;
  snoop_reg_array: array [sb_t] of snoop_reg_rec;

var
  desc: array [desc_t] of desc_rec;
  addr_gen: generator_t;
  lane_row: array [lane_t] of rows_t;
  lane_half: array [lane_t] of half_t;
  request: array [lane_t] of request_rec;
  store_merge: array [lane_t] of array [half_t] of merge_rec;
  ack_order: array [lane_t] of array [order_t] of merge_rec;
  rob: array [row_t] of array [entry_t] of rob_rec;
  return_pool: array [row_t] of array [entry_t] of array [half_t] of pool_rec;
  store_pool: array [desc_t] of array [row_t] of array [half_t] of boolean;
  sb: array [sb_t] of sb_rec;
  snoop_reg: array [sb_t] of snoop_reg_rec;
  mem: array [cell_t] of value_t;
  program_mem: array [cell_t] of value_t;
  scalars_used: 0..scalar_count;
  faults_used: 0..fault_count;
  core_event: event_t;
  core_arg: cell_t;
  program_used: boolean;

-- tile shapes

function shape_rows(s: shape_t): rows_t;
begin
  switch s
    case 1: return 1;
    case 4: return 3;
    else return 2;
  end;
end;

function shape_base(s: shape_t): cell_t;
begin
  switch s
    case 1: return 1;
    case 5: return 5;
    case 6: return 2;
    case 7: return 4;
    else return 0;
  end;
end;

function shape_stride(s: shape_t): stride_t;
begin
  switch s
    case 0, 6: return 2;
    case 3, 4: return 1;
    case 5: return -1;
    case 7: return -2;
    else return 0;
  end;
end;

function shape_bytes(s: shape_t): 1..2;
begin
  if s = 4 | s = 5 then return 1; else return 2; end;
end;

function rows(d: desc_t): rows_t;
begin
  return shape_rows(desc[d].shape);
end;

function first_cell(d: desc_t; r: row_t): cell_t;
begin
  return shape_base(desc[d].shape) + r * shape_stride(desc[d].shape);
end;

function last_cell(d: desc_t; r: row_t): cell_t;
begin
  return first_cell(d, r) + shape_bytes(desc[d].shape) - 1;
end;

function two_lines(d: desc_t; r: row_t): boolean;
begin
  return first_cell(d, r) / 2 != last_cell(d, r) / 2;
end;

function row_line(d: desc_t; r: row_t; h: half_t): line_t;
begin
  return first_cell(d, r) / 2 + h;
end;

function covers(d: desc_t; r: row_t; h: half_t; c: cell_t): boolean;
begin
  return r < rows(d) & c >= first_cell(d, r) & c <= last_cell(d, r) & c / 2 = row_line(d, r, h);
end;

function overlapping(d: desc_t): boolean;
begin
  return desc[d].op = op_store & rows(d) > 1 &
         shape_stride(desc[d].shape) * shape_stride(desc[d].shape) <
           shape_bytes(desc[d].shape) * shape_bytes(desc[d].shape);
end;

-- tile ranges in lines

function range_low(d: desc_t): line_t;
var last: cell_t;
begin
  last := first_cell(d, rows(d) - 1);
  if last < first_cell(d, 0) then return last / 2; else return first_cell(d, 0) / 2; end;
end;

function range_high(d: desc_t): line_t;
var last: cell_t;
begin
  last := first_cell(d, rows(d) - 1);
  if last < first_cell(d, 0) then return last_cell(d, 0) / 2; else return last_cell(d, rows(d) - 1) / 2; end;
end;

function ranges_overlap(a: desc_t; b: desc_t): boolean;
begin
  return range_low(a) <= range_high(b) & range_low(b) <= range_high(a);
end;

-- the fence's view of the ranges, which the switches can get wrong

function fence_low(d: desc_t): line_t;
begin
  if fence_ignores_negative_stride then return first_cell(d, 0) / 2; else return range_low(d); end;
end;

function fence_high(d: desc_t): bound_t;
var stride: stride_t;
begin
  if fence_ignores_negative_stride then
    stride := shape_stride(desc[d].shape);
    if stride < 0 then stride := -stride; end;
    return (first_cell(d, 0) + (rows(d) - 1) * stride + shape_bytes(desc[d].shape) - 1) / 2;
  else
    return range_high(d);
  end;
end;

function fence_meets(a: desc_t; b: desc_t): boolean;
begin
  if fence_ignores_ranges then
    return true;
  elsif fence_compares_base_lines then
    return first_cell(a, 0) / 2 = first_cell(b, 0) / 2;
  elsif touching_ranges_disjoint &
        fence_low(a) != fence_high(a) & fence_low(b) != fence_high(b) &
        (fence_high(a) = fence_low(b) | fence_high(b) = fence_low(a)) then
    return false;
  else
    return fence_low(a) <= fence_high(b) & fence_low(b) <= fence_high(a);
  end;
end;

function tile_value(d: desc_t; r: row_t): value_t;
begin
  return tile_base + d * 3 + r;
end;

-- tile state

function incomplete(d: desc_t): boolean;
begin
  return desc[d].state = d_queued | desc[d].state = d_active;
end;

function needed(d: desc_t; r: row_t; h: half_t): boolean;
begin
  return r < rows(d) & (h = 0 | two_lines(d, r));
end;

function in_flight(d: desc_t): boolean;
begin
  return desc[d].state = d_active &
         exists r: row_t do exists h: half_t do needed(d, r, h) & desc[d].lines[r][h] = l_out end end;
end;

function fence_waits(q: desc_t): boolean;
begin
  return desc[q].state = d_queued & addr_gen = desc_count &
         !(exists o: desc_t do o < q & desc[o].state = d_queued end) &
         !(exists o: desc_t do desc[o].state = d_active & desc[o].fault != f_none end);
end;

function row_finished(d: desc_t; r: row_t): boolean;
begin
  return forall h: half_t do
    needed(d, r, h) -> (desc[d].lines[r][h] = l_ok | desc[d].lines[r][h] = l_bad)
  end;
end;

function row_ok(d: desc_t; r: row_t): boolean;
begin
  return forall h: half_t do needed(d, r, h) -> desc[d].lines[r][h] = l_ok end;
end;

function row_bad(d: desc_t; r: row_t): boolean;
begin
  return row_finished(d, r) & exists h: half_t do needed(d, r, h) & desc[d].lines[r][h] = l_bad end;
end;

function tile_finished(d: desc_t): boolean;
begin
  return addr_gen != d & forall r: row_t do r < rows(d) -> row_finished(d, r) end;
end;

function written(d: desc_t; c: cell_t; below: rows_t): boolean;
begin
  return forall r: row_t do forall h: half_t do
    (r < below & covers(d, r, h, c)) -> desc[d].lines[r][h] = l_ok
  end end;
end;

-- a faulted row is written again by the replay, so it does not hold back the
-- rows after it

function settled(d: desc_t; c: cell_t; below: rows_t): boolean;
begin
  return forall r: row_t do forall h: half_t do
    (r < below & covers(d, r, h, c)) -> desc[d].lines[r][h] != l_none & desc[d].lines[r][h] != l_out
  end end;
end;

procedure clear_desc(var x: desc_rec; s: desc_state_t);
begin
  undefine x;
  x.state := s;
end;

-- a set loaded from the input register misses a store that became valid in
-- the accepting cycle

procedure take_set(d: desc_t; port: sb_array; registered: snoop_reg_array);
begin
  for e: sb_t do
    if set_from_input_register then
      desc[d].snoop_set[e] := registered[e].valid;
    else
      desc[d].snoop_set[e] := port[e].valid;
    end;
    desc[d].port_set[e] := port[e].valid;
  end;
end;

procedure lane_start(d: desc_t; first: row_t);
begin
  addr_gen := d;
  for l: lane_t do
    if first % 2 = l then
      lane_row[l] := first;
    else
      lane_row[l] := first + 1;
    end;
    lane_half[l] := 0;
  end;
end;

procedure forget_tile(d: desc_t);
begin
  for c: cell_t do
    if program_mem[c] >= tile_value(d, 0) & program_mem[c] <= tile_value(d, 2) then
      program_mem[c] := mem[c];
    end;
  end;
  for q: desc_t do
    if q > d & incomplete(q) then
      for c: cell_t do
        if desc[q].before[c] >= tile_value(d, 0) & desc[q].before[c] <= tile_value(d, 2) then
          desc[q].before[c] := mem[c];
        end;
      end;
    end;
  end;
end;

-- port checks

function request_blocked(d: desc_t; l: line_t): boolean;
begin
  return exists e: sb_t do desc[d].port_set[e] & sb[e].valid & sb[e].line = l end;
end;

-- program

ruleset op0: op_t; shape0: shape_t; op1: op_t; shape1: shape_t do
startstate "reset"
begin
  for d: desc_t do
    clear_desc(desc[d], d_idle);
    if d = 0 then
      desc[d].op := op0;
      desc[d].shape := shape0;
    else
      desc[d].op := op1;
      desc[d].shape := shape1;
    end;
  end;
  program_used := (shape0 = 0 | shape1 = 0) &
                  (op0 = op_store | op1 = op_store | shape0 < 5 & shape1 < 5);
  addr_gen := desc_count;
  undefine lane_row;
  undefine lane_half;
  for l: lane_t do
    undefine request[l];
    request[l].valid := false;
    for h: half_t do
      undefine store_merge[l][h];
      store_merge[l][h].valid := false;
    end;
    for f: order_t do
      undefine ack_order[l][f];
      ack_order[l][f].valid := false;
    end;
  end;
  for r: row_t do for e: entry_t do
    undefine rob[r][e];
    rob[r][e].busy := false;
    for h: half_t do
      undefine return_pool[r][e][h];
      return_pool[r][e][h].valid := false;
    end;
  end; end;
  for d: desc_t do for r: row_t do for h: half_t do
    store_pool[d][r][h] := false;
  end; end; end;
  for e: sb_t do
    undefine sb[e];
    sb[e].valid := false;
    undefine snoop_reg[e];
    snoop_reg[e].valid := false;
  end;
  for c: cell_t do
    mem[c] := 0;
    program_mem[c] := 0;
  end;
  scalars_used := 0;
  faults_used := 0;
  undefine core_event;
  undefine core_arg;
end;
end;

-- the core picks its input for the coming cycle, if it has one

rule "core sends a descriptor"
  isundefined(core_event) &
  exists d: desc_t do desc[d].state = d_idle end
==>
begin
  core_event := e_desc;
end;

-- scalar stores go to cell 1 (line 0) or cell 2 (line 1), which every shape
-- touches

ruleset c: 1..2 do
  rule "core stores"
    isundefined(core_event) &
    scalars_used < scalar_count & exists e: sb_t do !sb[e].valid end
  ==>
  begin
    core_event := e_store;
    core_arg := c;
  end;
end;

ruleset e: sb_t do
  rule "store buffer drains"
    isundefined(core_event) & sb[e].valid &
    (!core_drains_younger -> forall d: desc_t do incomplete(d) -> desc[d].port_set[e] end)
  ==>
  begin
    core_event := e_drain;
    core_arg := e;
  end;
end;

ruleset d: desc_t; cancel: boolean do
  rule "core answers a fault"
    isundefined(core_event) &
    desc[d].state = d_active & desc[d].fault = f_reported &
    (!cancel -> forall e: sb_t do sb[e].valid -> desc[d].port_set[e] end)
  ==>
  begin
    if cancel then core_event := e_cancel; else core_event := e_replay; end;
    core_arg := d;
  end;
end;

-- one clock edge
--
-- ready: l1d ready of both lanes, for requests and store lines alike, since
-- a lane never presents both at once
-- target: 0 no l1d event, 1 to 12 a return of {row, entry, half}, 13 to 24
-- an acknowledgement of {tile, row, half}

ruleset ready: 0..3; target: target_t; fault: boolean do
rule "cycle"
  (forall l: lane_t do (ready / (l + 1)) % 2 = 1 -> (request[l].valid | store_merge[l][0].valid) end) &
  (target = 0 -> !fault) &
  (fault -> faults_used < fault_count) &
  (target >= 1 & target <= 12 ->
     return_pool[(target - 1) / 4][((target - 1) / 2) % 2][(target - 1) % 2].valid) &
  (target >= 13 -> store_pool[(target - 13) / 6][((target - 13) / 2) % 3][(target - 13) % 2])
==>
var
  next: array [desc_t] of desc_rec;
  next_rob: array [row_t] of array [entry_t] of rob_rec;
  sb_in: sb_array;
  snoop_reg_in: snoop_reg_array;
  request_free: array [lane_t] of boolean;
  next_request: array [lane_t] of request_rec;
  next_merge: array [lane_t] of array [half_t] of merge_rec;
  d: desc_t;
  r: row_t;
  h: half_t;
  e: entry_t;
  lane: lane_t;
  go: boolean;
  found: boolean;
  issued: boolean;
  low: row_t;
  place: half_t;
begin
  next := desc;
  next_rob := rob;
  sb_in := sb;
  snoop_reg_in := snoop_reg;

  -- port checks on this cycle's outputs
  for l: lane_t do
    if request[l].valid then
      assert !check_order |
             !(exists q: desc_t do q < request[l].desc & incomplete(q) & desc[q].op = op_store &
               ranges_overlap(q, request[l].desc) end)
        "load line requested before an older overlapping store tile completed";
      assert !request_blocked(request[l].desc, row_line(request[l].desc, request[l].row, request[l].half))
        "line request issued while it matches an entry of its set";
    end;
    if store_merge[l][0].valid then
      assert !check_order |
             !(exists q: desc_t do q < store_merge[l][0].desc & incomplete(q) &
               ranges_overlap(q, store_merge[l][0].desc) end)
        "store line issued before an older overlapping tile completed";
      assert !request_blocked(store_merge[l][0].desc, row_line(store_merge[l][0].desc, store_merge[l][0].row, store_merge[l][0].half))
        "store line issued while it matches an entry of its set";
    end;
  end;

  -- l1d takes requests and store lines
  for l: lane_t do
    request_free[l] := !request[l].valid;
    next_request[l] := request[l];
    next_merge[l] := store_merge[l];
    if (ready / (l + 1)) % 2 = 1 & request[l].valid then
      alias q: request[l] do
        assert !return_pool[q.row][q.entry][q.half].valid "request tag already in flight";
        return_pool[q.row][q.entry][q.half].valid := true;
        return_pool[q.row][q.entry][q.half].desc := q.desc;
      end;
      request_free[l] := true;
      undefine next_request[l];
      next_request[l].valid := false;
    end;
    if (ready / (l + 1)) % 2 = 1 & store_merge[l][0].valid then
      alias s: store_merge[l][0] do
        assert !store_pool[s.desc][s.row][s.half] "store tag already in flight";
        store_pool[s.desc][s.row][s.half] := true;
        if untagged_acks then
          found := false;
          for f: order_t do
            if !ack_order[l][f].valid & !found then
              ack_order[l][f] := s;
              found := true;
            end;
          end;
          assert found "acknowledgement queue full";
        end;
      end;
      next_merge[l][0] := store_merge[l][1];
      undefine next_merge[l][1];
      next_merge[l][1].valid := false;
    end;
  end;

  -- l1d returns a line
  if target >= 1 & target <= 12 then
    r := (target - 1) / 4;
    e := ((target - 1) / 2) % 2;
    h := (target - 1) % 2;
    d := return_pool[r][e][h].desc;
    undefine return_pool[r][e][h];
    return_pool[r][e][h].valid := false;
    assert rob[r][e].busy & rob[r][e].owner = d "return for an entry that is not allocated";
    assert desc[d].state = d_active & desc[d].op = op_load & desc[d].entry[r] = e &
           desc[d].lines[r][h] = l_out "return not expected by its row";
    if fault then
      faults_used := faults_used + 1;
      next[d].lines[r][h] := l_bad;
      if next[d].fault = f_none then next[d].fault := f_pending; end;
    else
      for c: cell_t do
        if covers(d, r, h, c) then
          assert mem[c] = desc[d].before[c] "load data is not the newest older store";
        end;
      end;
      next[d].lines[r][h] := l_ok;
    end;
  end;

  -- l1d writes and acknowledges a store line
  if target >= 13 then
    d := (target - 13) / 6;
    r := ((target - 13) / 2) % 3;
    h := (target - 13) % 2;
    store_pool[d][r][h] := false;
    if !fault then
      for c: cell_t do
        if covers(d, r, h, c) then
          assert forall q: desc_t do (q < d & incomplete(q) & desc[q].op = op_store) ->
                   written(q, c, 3) end
            "store line written before an older tile store";
          assert settled(d, c, r) "store line written before an earlier row of its tile";
          assert !(exists s: sb_t do desc[d].port_set[s] & sb[s].valid & sb[s].cell = c end)
            "store line written before an older scalar store";
          mem[c] := tile_value(d, r);
        end;
      end;
    else
      faults_used := faults_used + 1;
    end;

    -- without a tag the acknowledgement is charged to the oldest store line
    -- of its lane
    if untagged_acks then
      lane := r % 2;
      d := ack_order[lane][0].desc;
      r := ack_order[lane][0].row;
      h := ack_order[lane][0].half;
      for f: order_t do
        if f < 2 then ack_order[lane][f] := ack_order[lane][f + 1]; end;
      end;
      undefine ack_order[lane][2];
      ack_order[lane][2].valid := false;
    end;
    assert desc[d].state = d_active & desc[d].op = op_store & desc[d].lines[r][h] = l_out
      "acknowledgement not expected by its row";
    if fault then
      next[d].lines[r][h] := l_bad;
      if next[d].fault = f_none then next[d].fault := f_pending; end;
    else
      next[d].lines[r][h] := l_ok;
    end;
  end;

  -- finished load rows give back their entries
  for q: desc_t do
    if desc[q].state = d_active & desc[q].op = op_load then
      for s: row_t do
        if s < rows(q) & !isundefined(desc[q].entry[s]) & row_finished(q, s) then
          undefine next_rob[s][desc[q].entry[s]];
          next_rob[s][desc[q].entry[s]].busy := false;
          undefine next[q].entry[s];
        end;
      end;
    end;
  end;

  -- start a replay or a tile when the address generator is free
  if addr_gen = desc_count then
    found := false;
    for q: desc_t do
      if !found & desc[q].state = d_active & desc[q].fault = f_replay then
        found := true;
        for s: row_t do for hh: half_t do
          if s >= desc[q].fault_row & needed(q, s, hh) then
            desc[q].lines[s][hh] := l_none;
            next[q].lines[s][hh] := l_none;
          end;
        end; end;
        lane_start(q, desc[q].fault_row);
        next[q].fault := f_none;
        undefine next[q].fault_row;
      end;
    end;
    for q: desc_t do
      if !found & desc[q].state = d_queued &
         !(exists o: desc_t do o < q & desc[o].state = d_queued end) &
         !(exists o: desc_t do desc[o].state = d_active & desc[o].fault != f_none end) then
        found := true;
        if desc[q].op = op_load then
          go := early_load_start |
                !exists o: desc_t do desc[o].state = d_active & desc[o].op = op_store & fence_meets(o, q) end;
        else
          go := early_store_start |
                !exists o: desc_t do desc[o].state = d_active & fence_meets(o, q) end;
        end;
        if go then
          desc[q].state := d_active;
          next[q].state := d_active;
          lane_start(q, 0);
        end;
      end;
    end;
  end;

  -- address generator, one line per lane
  if addr_gen != desc_count then
    d := addr_gen;
    for l: lane_t do
      if lane_row[l] < rows(d) then
        r := lane_row[l];
        h := lane_half[l];
        issued := false;
        go := !(exists s: sb_t do desc[d].snoop_set[s] & snoop_reg[s].valid & snoop_reg[s].line = row_line(d, r, h) end);
        if overlapping(d) & r > 0 then
          go := go & row_finished(d, r - 1);
        end;
        if desc[d].op = op_load then
          if go & request_free[l] then
            if h = 0 then
              found := false;
              for x: entry_t do
                if !found & !rob[r][x].busy then
                  e := x;
                  found := true;
                end;
              end;
              assert found "reorder free list empty";
              next_rob[r][e].busy := true;
              next_rob[r][e].owner := d;
              next[d].entry[r] := e;
            else
              e := desc[d].entry[r];
            end;
            next_request[l].valid := true;
            next_request[l].desc := d;
            next_request[l].row := r;
            next_request[l].half := h;
            next_request[l].entry := e;
            next[d].lines[r][h] := l_out;
            issued := true;
          end;
        else
          -- a store row goes out as one command once its lines passed the
          -- compare, and only when the store merge has room for its lines
          if go & h = 0 & two_lines(d, r) & !store_compares_line_a_only then
            lane_half[l] := 1;
          elsif go & (!store_merge[l][0].valid | !two_lines(d, r) & !store_merge[l][1].valid) then
            for hh: half_t do
              if needed(d, r, hh) then
                place := 0;
                if next_merge[l][0].valid then place := 1; end;
                next_merge[l][place].valid := true;
                next_merge[l][place].desc := d;
                next_merge[l][place].row := r;
                next_merge[l][place].half := hh;
                next[d].lines[r][hh] := l_out;
              end;
            end;
            issued := true;
            h := 1;
          end;
        end;
        if issued then
          if h = 1 | !two_lines(d, r) then
            if lane_row[l] >= 2 then lane_row[l] := 3; else lane_row[l] := lane_row[l] + 2; end;
            lane_half[l] := 0;
          else
            lane_half[l] := 1;
          end;
        end;
      end;
    end;
    if forall l: lane_t do lane_row[l] >= rows(d) end then
      addr_gen := desc_count;
      undefine lane_row;
      undefine lane_half;
    end;
  end;
  request := next_request;
  store_merge := next_merge;

  -- completion and fault report
  for q: desc_t do
    if desc[q].state = d_active & next[q].state = d_active & desc[q].fault = f_none &
       next[q].fault = f_none & tile_finished(q) &
       forall s: row_t do s < rows(q) -> row_ok(q, s) end then
      assert forall s: row_t do forall x: entry_t do
               !(next_rob[s][x].busy & next_rob[s][x].owner = q) end end
        "slot freed with an entry still allocated";
      clear_desc(next[q], d_done);
    end;
  end;
  for q: desc_t do
    if next[q].state = d_active & next[q].fault = f_pending & tile_finished(q) &
       !(exists o: desc_t do next[o].state = d_active & next[o].fault = f_reported end) &
       !(exists o: desc_t do o < q & next[o].state = d_active & next[o].fault = f_pending end) then
      for s: row_t do
        if s < rows(q) & row_bad(q, s) & !(exists o: row_t do o < s & row_bad(q, o) end) then
          low := s;
        end;
      end;
      next[q].fault_row := low;
      next[q].fault := f_reported;
    end;
  end;

  -- registered snoop copy and the sets
  for q: desc_t do
    if incomplete(q) then
      for s: sb_t do
        next[q].snoop_set[s] := desc[q].snoop_set[s] & snoop_reg_in[s].valid;
        next[q].port_set[s] := desc[q].port_set[s] & sb_in[s].valid;
      end;
    end;
  end;
  for s: sb_t do
    snoop_reg[s].valid := sb_in[s].valid;
    if sb_in[s].valid then snoop_reg[s].line := sb_in[s].line; else undefine snoop_reg[s].line; end;
  end;
  desc := next;
  rob := next_rob;

  -- the core's input of this cycle
  if isundefined(core_event) then
    core_event := e_none;
  end;
  switch core_event
  case e_desc:
    for q: desc_t do
      if desc[q].state = d_idle & forall o: desc_t do o < q -> desc[o].state != d_idle end then
        d := q;
      end;
    end;
    desc[d].state := d_queued;
    for s: row_t do for hh: half_t do
      if needed(d, s, hh) then desc[d].lines[s][hh] := l_none; end;
    end; end;
    desc[d].fault := f_none;
    take_set(d, sb_in, snoop_reg_in);
    desc[d].before := program_mem;
    if desc[d].op = op_store then
      for s: row_t do
        for c: cell_t do
          if s < rows(d) & c >= first_cell(d, s) & c <= last_cell(d, s) then
            program_mem[c] := tile_value(d, s);
          end;
        end;
      end;
    end;
  case e_store:
    found := false;
    for s: sb_t do
      if !sb[s].valid & !found then
        found := true;
        sb[s].valid := true;
        sb[s].cell := core_arg;
        sb[s].line := core_arg / 2;
        sb[s].value := 1 + scalars_used;
        program_mem[core_arg] := 1 + scalars_used;
      end;
    end;
    scalars_used := scalars_used + 1;
  case e_drain:
    assert !(exists q: desc_t do incomplete(q) & !desc[q].port_set[core_arg] & desc[q].op = op_store &
             !written(q, sb[core_arg].cell, 3) end)
      "scalar store drained before an older tile store";
    mem[sb[core_arg].cell] := sb[core_arg].value;
    undefine sb[core_arg];
    sb[core_arg].valid := false;
  case e_replay:
    take_set(core_arg, sb_in, snoop_reg_in);
    for q: desc_t do
      if q > core_arg & (desc[q].state = d_queued |
                         (desc[q].state = d_active & desc[q].fault = f_replay)) then
        take_set(q, sb_in, snoop_reg_in);
      end;
    end;
    desc[core_arg].fault := f_replay;
  case e_cancel:
    if desc[core_arg].op = op_store then
      forget_tile(core_arg);
    end;
    clear_desc(desc[core_arg], d_done);
  else
  end;
  undefine core_event;
  undefine core_arg;
end;
end;

-- properties

cover "a line waits on a snoop match"
  addr_gen != desc_count &
  exists l: lane_t do exists s: sb_t do
    lane_row[l] < rows(addr_gen) & desc[addr_gen].snoop_set[s] & snoop_reg[s].valid &
    snoop_reg[s].line = row_line(addr_gen, lane_row[l], lane_half[l])
  end end;

cover "both lanes request one line"
  request[0].valid & request[1].valid &
  row_line(request[0].desc, request[0].row, request[0].half) =
    row_line(request[1].desc, request[1].row, request[1].half);

cover "both entries of a partition are in use"
  exists r: row_t do forall e: entry_t do rob[r][e].busy end end;

cover "an overlapping store row waits for the row before"
  addr_gen != desc_count & overlapping(addr_gen) &
  exists l: lane_t do
    lane_row[l] < rows(addr_gen) & lane_row[l] > 0 & !row_finished(addr_gen, lane_row[l] - 1)
  end;

cover "a store row has passed line a"
  addr_gen != desc_count & desc[addr_gen].op = op_store &
  exists l: lane_t do lane_row[l] < rows(addr_gen) & lane_half[l] = 1 end;

cover "a replay starts from a later row"
  exists d: desc_t do desc[d].state = d_active & desc[d].fault = f_replay & desc[d].fault_row > 0 end;

cover "a load waits behind a store tile"
  exists d: desc_t do exists q: desc_t do
    desc[d].state = d_queued & desc[d].op = op_load & desc[q].state = d_active & desc[q].op = op_store
  end end;

cover "a younger store waits behind a tile"
  exists d: desc_t do exists e: sb_t do
    incomplete(d) & sb[e].valid & !desc[d].port_set[e]
  end end;

cover "two rows wait in one store merge"
  exists l: lane_t do
    store_merge[l][1].valid & store_merge[l][1].row != store_merge[l][0].row
  end;

cover "lines of two store tiles wait in one store merge"
  exists l: lane_t do
    store_merge[l][1].valid & store_merge[l][1].desc != store_merge[l][0].desc
  end;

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

cover "a tile runs beside an older store of negative stride"
  exists q: desc_t do exists d: desc_t do
    q < d & in_flight(q) & desc[q].op = op_store & shape_stride(desc[q].shape) < 0 &
    desc[d].state = d_active
  end end;

cover "a tile waits on an older range that meets its own in one line"
  exists q: desc_t do exists d: desc_t do
    q < d & desc[q].state = d_active & fence_waits(d) &
    (desc[q].op = op_store | desc[d].op = op_store) &
    range_low(q) != range_high(q) & range_low(d) != range_high(d) &
    (range_high(q) = range_low(d) | range_high(d) = range_low(q))
  end end;

cover "a tile waits on an older store of negative stride"
  exists q: desc_t do exists d: desc_t do
    q < d & desc[q].state = d_active & desc[q].op = op_store & shape_stride(desc[q].shape) < 0 &
    fence_waits(d) & ranges_overlap(q, d)
  end end;

assume "program" program_used;

invariant "a done tile holds no entry and has no line in flight"
  forall d: desc_t do
    !incomplete(d) ->
      (forall r: row_t do forall e: entry_t do
         !(rob[r][e].busy & rob[r][e].owner = d) &
         forall h: half_t do !(return_pool[r][e][h].valid & return_pool[r][e][h].desc = d) end
       end end &
       forall r: row_t do forall h: half_t do !store_pool[d][r][h] end end)
  end;

invariant "memory follows program order when idle"
  (forall d: desc_t do !incomplete(d) end & forall e: sb_t do !sb[e].valid end) ->
    forall c: cell_t do mem[c] = program_mem[c] end;

liveness "every descriptor completes"
  forall d: desc_t do desc[d].state = d_done end;
