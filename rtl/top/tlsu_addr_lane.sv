module tlsu_addr_lane #(
  parameter logic Lane = 1'b0,
  parameter int RobEntries = 32,
  parameter int StoreLines = 18
) (
  input  logic        clk_core,
  // raw reset pin, read by assertions alone, so that no start state arms them before a reset
  input  logic        pin_rst_n,
  input  logic        rst_n,
  input  logic        port_open,
  input  logic        flush,
  output logic        flush_safe,
  input  logic        next_valid,
  output logic        next_take,
  input  logic        next_replay,
  input  logic [47:0] next_base,
  input  logic [47:0] next_stride,
  input  logic [47:0] next_step,
  input  logic [4:0]  next_rows,
  input  logic [6:0]  next_bytes,
  input  logic [3:0]  next_first_row,
  input  logic        next_store,
  input  logic        next_transpose,
  input  logic        next_overlap,
  input  logic [1:0]  next_esize,
  input  logic [2:0]  next_treg,
  input  logic [3:0]  next_tile,
  input  logic [15:0] committed,
  input  logic        commit_open,
  input  logic [3:0]  commit_tile,
  output logic        commit,
  input  logic [3:0]  free_available,
  input  logic [23:0] free_entry,
  output logic [3:0]  free_take,
  input  logic [15:0] snoop_valid,
  output logic [41:0] check_line,
  output logic [3:0]  check_tile,
  input  logic [15:0] check_hit,
  input  logic        st_accepted,
  input  logic [3:0]  st_accepted_tile,
  input  logic [3:0]  st_row_done,
  input  logic [3:0]  ret_valid,
  input  logic [6:0]  ret_slot,
  output logic        table_write,
  output logic [3:0]  table_write_row,
  output logic [41:0] table_write_line,
  output logic        table_write_two,
  output logic [5:0]  table_write_offset,
  output logic [3:0]  table_write_tile,
  output logic [2:0]  table_write_treg,
  output logic [1:0]  table_write_esize,
  output logic [6:0]  table_write_bytes,
  input  logic        table_ready,
  input  logic [3:0]  table_row,
  input  logic [41:0] table_line,
  input  logic        table_two,
  input  logic [5:0]  table_offset,
  input  logic [3:0]  table_tile,
  input  logic [2:0]  table_treg,
  input  logic [1:0]  table_esize,
  input  logic [6:0]  table_bytes,
  output logic        table_send,
  output logic [3:0]  cmd_valid,
  output logic [5:0]  cmd_entry,
  output logic        cmd_store,
  output logic        cmd_transpose,
  output logic [3:0]  cmd_tile,
  output logic [3:0]  cmd_row,
  output logic [2:0]  cmd_treg,
  output logic [1:0]  cmd_esize,
  output logic [5:0]  cmd_offset,
  output logic [6:0]  cmd_bytes,
  output logic        stq_push,
  output logic [1:0]  stq_part,
  output logic [41:0] stq_line,
  output logic        stq_two,
  output logic [3:0]  stq_tile,
  output logic [3:0]  stq_row,
  output logic [3:0]  trd_start,
  output logic [2:0]  trd_treg,
  output logic [3:0]  trd_row,
  output logic        l1d_req_valid,
  input  logic        l1d_req_ready,
  output logic [41:0] l1d_req_line,
  output logic [8:0]  l1d_req_tag,
  output logic        replay_sent
);

  localparam int Depth = 4;

  typedef struct packed {
    logic [41:0] line;
    logic        two;
    logic [1:0]  part;
    logic [3:0]  row;
    logic        store;
    logic        overlap;
    logic        transpose;
    logic [5:0]  offset;
    logic [6:0]  bytes;
    logic [2:0]  treg;
    logic [1:0]  esize;
    logic [3:0]  tile;
    logic        replay;
  } row_t;

  typedef struct packed {
    logic [41:0] line;
    logic        half;
    logic        last;
    logic        two;
    logic [1:0]  part;
    logic [5:0]  entry;
    logic [3:0]  row;
    logic        store;
    logic        overlap;
    logic [5:0]  offset;
    logic [6:0]  bytes;
    logic [2:0]  treg;
    logic [1:0]  esize;
    logic [3:0]  tile;
    logic        replay;
  } line_t;

  typedef struct packed {
    logic [1:0]  part;
    logic [41:0] line;
    logic        two;
    logic [3:0]  tile;
    logic [3:0]  row;
    logic [2:0]  treg;
    logic [1:0]  esize;
    logic [5:0]  offset;
    logic [6:0]  bytes;
  } store_row_t;

  // tile registers
  logic [47:0] tile_step;
  logic [6:0]  tile_bytes;
  logic [3:0]  tile_first_row;
  logic        tile_store;
  logic        tile_transpose;
  logic        tile_overlap;
  logic [1:0]  tile_esize;
  logic [2:0]  tile_treg;
  logic [3:0]  tile_slot;
  logic        tile_replay;

  // row loop
  logic [23:0] address_low;
  logic [23:0] address_high;
  logic        address_carry;
  logic [24:0] take_low;
  logic [23:0] take_high;
  logic [24:0] step_low;
  logic [23:0] step_high;
  logic [47:0] row_address;
  logic [4:0]  row_index;
  logic [7:0]  lane_left;
  logic [7:0]  lane_rows;
  logic        rows_left;
  logic        in_range;
  logic        queue_full;
  logic [2:0]  queue_space;
  logic        queue_popped;
  logic [5:0]  row_offset;
  logic [6:0]  row_end;
  logic        row_last;
  logic        row_push;
  logic        row_step;
  row_t        row_record;

  // row queue
  row_t        queue [Depth];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [2:0]  queue_count;
  logic [2:0]  queue_replays;
  logic        queue_ready;
  logic        queue_pop;
  row_t        queue_head;
  logic        head_committed;
  logic        head_allowed;
  logic        head_entry_ok;
  logic        second_line;
  logic        row_start;
  logic        load_start;
  logic [5:0]  row_entry;

  // check and issue stages
  logic        check_valid;
  line_t       check_stage;
  line_t       check_next;
  logic        check_go;
  logic        check_free;
  logic        check_load;
  logic        issue_valid;
  line_t       issue_stage;
  logic [15:0] issue_hit;
  logic        issue_open;
  logic        spare_valid;
  line_t       spare_stage;
  logic [15:0] spare_hit;
  logic [41:0] issue_line_a;
  logic        issue_blocked;
  logic        issue_go;
  logic        store_ok;
  logic        store_send;
  logic        store_ahead;
  logic        request_push;
  logic        send;
  logic [1:0]  send_delay;
  store_row_t  send_record;
  logic        leave;
  store_row_t  leave_record;

  // load and store rows of one partition
  logic [2*RobEntries-1:0] lines_awaited [4];
  logic [3:0]  load_waits;
  logic [2:0]  store_rows [4];
  logic [3:0]  store_busy;

  // store pacing
  logic [3:0]  holdoff [4];
  logic [18:0] finish_busy;
  logic [18:0] finish_next;
  logic [2:0]  issue_pick;
  logic [2:0]  table_pick;
  logic [4:0]  lines_out;
  logic [4:0]  lines_next;
  logic [3:0]  replay_tile;
  logic [4:0]  replay_lines;
  logic        replay_send;
  logic        replay_taken;
  logic        room_one;
  logic        room_two;
  logic [3:1]  wait_valid;
  store_row_t  wait_record [1:3];

  // output stage
  logic        skid_valid;
  logic [41:0] skid_line;
  logic [8:0]  skid_tag;
  logic        skid_replay;
  logic        req_replay;
  logic        out_take;
  logic [8:0]  issue_tag;

  // row loop
  // rows only queue addresses here. entries, commands and the tile's start
  // wait for the check stage, so a tile that has not started can be dropped.
  // the rows left in this lane are kept as a thermometer (bit k: more than k
  // rows), and whether the row is at or above the first row in a flag, so
  // the loop steps on registers alone
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lane_rows[k] = (5'(2 * k) + {4'd0, Lane}) < next_rows;
    end
  end

  assign rows_left = lane_left[0];
  assign row_last = !lane_left[1];
  assign queue_full = queue_space == 3'd0;
  assign row_offset = row_address[5:0];
  assign row_end = {1'b0, row_offset} + tile_bytes;
  assign row_push = rows_left && in_range && !queue_full;
  assign row_step = rows_left && (!in_range || !queue_full);
  assign next_take = next_valid && !flush && (!rows_left || (row_step && row_last));

  always_ff @(posedge clk_core) begin
    if (next_take) begin
      tile_step <= next_step;
      tile_bytes <= next_bytes;
      tile_first_row <= next_first_row;
      tile_transpose <= next_transpose;
      tile_esize <= next_esize;
      tile_treg <= next_treg;
      tile_slot <= next_tile;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tile_store <= 1'b0;
      tile_overlap <= 1'b0;
      tile_replay <= 1'b0;
    end else if (next_take) begin
      tile_store <= next_store;
      tile_overlap <= next_overlap;
      tile_replay <= next_replay;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || flush) begin
      lane_left <= 8'd0;
      row_index <= 5'd0;
    end else if (next_take) begin
      lane_left <= lane_rows;
      row_index <= {4'd0, Lane};
    end else if (row_step) begin
      lane_left <= lane_left >> 1;
      row_index <= row_index + 5'd2;
    end
  end

  always_ff @(posedge clk_core) begin
    if (next_take) begin
      in_range <= {3'd0, Lane} >= next_first_row;
    end else if (row_step) begin
      in_range <= (row_index + 5'd2) >= {1'b0, tile_first_row};
    end
  end

  // row address
  // the lane steps by twice the stride because the other lane takes the
  // rows in between, and lane 1 starts one stride on. the address is kept as
  // two halves, and the high half takes the carry of the low half one step
  // late, so no 48-bit carry runs through the loop. the row's address is
  // the high half plus that carry.
  assign take_low = {1'b0, next_base[23:0]} + (Lane ? {1'b0, next_stride[23:0]} : 25'd0);
  assign take_high = next_base[47:24] + (Lane ? next_stride[47:24] : 24'd0);
  assign step_low = {1'b0, address_low} + {1'b0, tile_step[23:0]};
  assign step_high = address_high + tile_step[47:24] + {23'd0, address_carry};

  always_ff @(posedge clk_core) begin
    if (next_take) begin
      {address_carry, address_low} <= take_low;
      address_high <= take_high;
    end else if (row_step) begin
      {address_carry, address_low} <= step_low;
      address_high <= step_high;
    end
  end

  assign row_address = {address_high + {23'd0, address_carry}, address_low};

  assign row_record.line = row_address[47:6];
  assign row_record.two = row_end > 7'd64;
  assign row_record.part = row_index[2:1];
  assign row_record.row = row_index[3:0];
  assign row_record.store = tile_store;
  assign row_record.overlap = tile_overlap;
  assign row_record.transpose = tile_transpose;
  assign row_record.offset = row_offset;
  assign row_record.bytes = tile_bytes;
  assign row_record.treg = tile_treg;
  assign row_record.esize = tile_esize;
  assign row_record.tile = tile_slot;
  assign row_record.replay = tile_replay;

  // row queue
  always_ff @(posedge clk_core) begin
    if (row_push) begin
      queue[queue_write] <= row_record;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || flush) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
      queue_replays <= 3'd0;
    end else begin
      queue_read <= queue_read + {1'b0, queue_pop};
      queue_write <= queue_write + {1'b0, row_push};
      queue_count <= queue_count + {2'd0, row_push} - {2'd0, queue_pop};
      queue_replays <= queue_replays + {2'd0, row_push && tile_replay} - {2'd0, queue_pop && queue_head.replay};
    end
  end

  // the row loop keeps its own count of free queue entries and learns of a
  // pop a cycle late, so the loop and the check stage, which placement may
  // put apart, only meet through registers
  always_ff @(posedge clk_core) begin
    if (!rst_n || flush) begin
      queue_space <= 3'(Depth);
      queue_popped <= 1'b0;
    end else begin
      queue_space <= queue_space - {2'd0, row_push} + {2'd0, queue_popped};
      queue_popped <= queue_pop;
    end
  end

  assign queue_head = queue[queue_read];
  assign queue_ready = queue_count != 3'd0;

  // tile start
  // a tile starts when its first row enters the check stage. tiles start in
  // the order they were loaded, and not while a fault holds new tiles back
  assign head_committed = committed[queue_head.tile];
  assign head_allowed = head_committed || (commit_open && (queue_head.tile == commit_tile));
  assign commit = check_load && !head_committed;

  assign flush_safe = (!queue_ready || !head_committed) && (!rows_left || !committed[tile_slot]);

  // issue stage
  // the registered snoop valid is applied here as well as in the update
  // below, so a line leaves one cycle after its last matching entry drops
  assign issue_blocked = |(issue_hit & snoop_valid);
  assign store_ok = issue_pick[2] && (issue_stage.two ? room_two : room_one) && !load_waits[issue_stage.part] && !table_send;

  always_comb begin
    issue_go = 1'b0;
    if (issue_valid && !issue_blocked) begin
      if (!issue_stage.store) begin
        issue_go = !skid_valid && !store_busy[issue_stage.part] && !(table_send && table_row[2:1] == issue_stage.part);
      end else begin
        issue_go = !issue_stage.last || issue_stage.overlap || store_ok;
      end
    end
  end

  assign issue_open = !issue_valid || issue_go;
  assign request_push = issue_go && !issue_stage.store;
  assign store_send = issue_go && issue_stage.store && issue_stage.last && !issue_stage.overlap;

  // rows of a store whose rows overlap leave the issue register for the row
  // table once their lines are clear of the snoop set, so that younger tiles
  // go on. the table sends them one at a time in row order, each after the
  // previous row is acknowledged, and ahead of this lane's other commands.
  // a load line of the same partition in the issue register gives way to
  // the table row and never holds it, because that line may wait on a
  // program store that the core drains only once this store tile completes
  assign table_write = issue_go && issue_stage.store && issue_stage.last && issue_stage.overlap;
  assign table_write_row = issue_stage.row;
  assign table_write_line = issue_stage.half ? issue_line_a : issue_stage.line;
  assign table_write_two = issue_stage.two;
  assign table_write_offset = issue_stage.offset;
  assign table_write_tile = issue_stage.tile;
  assign table_write_treg = issue_stage.treg;
  assign table_write_esize = issue_stage.esize;
  assign table_write_bytes = issue_stage.bytes;

  assign table_send = table_ready && table_pick[2] && (table_two ? room_two : room_one) && !load_waits[table_row[2:1]];

  // the row sent this cycle
  assign send = store_send || table_send;
  assign send_delay = table_send ? table_pick[1:0] : issue_pick[1:0];

  always_comb begin
    if (table_send) begin
      send_record.part = table_row[2:1];
      send_record.line = table_line;
      send_record.two = table_two;
      send_record.tile = table_tile;
      send_record.row = table_row;
      send_record.treg = table_treg;
      send_record.esize = table_esize;
      send_record.offset = table_offset;
      send_record.bytes = table_bytes;
    end else begin
      send_record.part = issue_stage.part;
      send_record.line = issue_stage.half ? issue_line_a : issue_stage.line;
      send_record.two = issue_stage.two;
      send_record.tile = issue_stage.tile;
      send_record.row = issue_stage.row;
      send_record.treg = issue_stage.treg;
      send_record.esize = issue_stage.esize;
      send_record.offset = issue_stage.offset;
      send_record.bytes = issue_stage.bytes;
    end
  end

  // check stage
  // a spare register behind the issue register takes the line when the
  // issue register is held, so the check stage moves on a registered flag
  // and the hold of a line does not reach back to the row queue in the
  // same cycle
  assign check_go = check_valid && !spare_valid;
  assign check_free = !check_valid || check_go;
  assign row_start = !second_line;
  assign head_entry_ok = queue_head.store || !row_start || free_available[queue_head.part];
  assign check_load = check_free && queue_ready && head_allowed && head_entry_ok
                    && (queue_head.store || !row_start || (!store_ahead && !table_ready && !wait_valid[1]));
  assign load_start = check_load && row_start && !queue_head.store;
  assign queue_pop = check_load && check_next.last;

  always_comb begin
    free_take = 4'd0;
    free_take[queue_head.part] = load_start;
  end

  // line B is line A plus one, taken from the check register that line A
  // leaves in the same cycle
  assign check_next.line = second_line ? (check_stage.line + 42'd1) : queue_head.line;
  assign check_next.half = second_line;
  assign check_next.last = second_line || !queue_head.two;
  assign check_next.two = queue_head.two;
  assign check_next.part = queue_head.part;
  assign check_next.entry = second_line ? row_entry : free_entry[6*queue_head.part +: 6];
  assign check_next.row = queue_head.row;
  assign check_next.store = queue_head.store;
  assign check_next.overlap = queue_head.overlap;
  assign check_next.offset = queue_head.offset;
  assign check_next.bytes = queue_head.bytes;
  assign check_next.treg = queue_head.treg;
  assign check_next.esize = queue_head.esize;
  assign check_next.tile = queue_head.tile;
  assign check_next.replay = queue_head.replay;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      second_line <= 1'b0;
    end else begin
      if (check_load) begin
        check_valid <= 1'b1;
        second_line <= !check_next.last;
      end else if (check_go) begin
        check_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (check_load) begin
      check_stage <= check_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (load_start) begin
      row_entry <= check_next.entry;
    end
  end

  assign check_line = check_stage.line;
  assign check_tile = check_stage.tile;

  // a held line only waits on the entries it matched when it was checked,
  // and each of them drops out when its valid goes low
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_hit <= 16'd0;
      spare_valid <= 1'b0;
      spare_hit <= 16'd0;
    end else begin
      if (issue_open) begin
        issue_valid <= spare_valid || check_go;
        issue_hit <= spare_valid ? (spare_hit & snoop_valid) : check_hit;
      end else begin
        issue_hit <= issue_hit & snoop_valid;
      end
      if (issue_open) begin
        spare_valid <= 1'b0;
      end else if (check_go) begin
        spare_valid <= 1'b1;
        spare_hit <= check_hit;
      end else begin
        spare_hit <= spare_hit & snoop_valid;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue_open) begin
      issue_stage <= spare_valid ? spare_stage : check_stage;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!issue_open && check_go) begin
      spare_stage <= check_stage;
    end
  end

  // line A of a store row, kept once it leaves for the store merge
  always_ff @(posedge clk_core) begin
    if (issue_go && !issue_stage.half) begin
      issue_line_a <= issue_stage.line;
    end
  end

  // the partition's bypass register is also the store aligner's row buffer,
  // so a store row is sent to a partition only while none of its requested
  // load lines is still to return, and a load line of a partition is
  // requested only while none of its store rows is in flight. a load row is
  // counted from its line request and not from its reorder entry, because a
  // row that has its entry may wait at the order check on a store that the
  // core holds behind an older store tile
  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 4; c++) begin
      for (int slot = 0; slot < 2 * RobEntries; slot++) begin
        if (!rst_n) begin
          lines_awaited[c][slot] <= 1'b0;
        end else if (request_push && issue_stage.part == 2'(c) && {issue_stage.entry, issue_stage.half} == 7'(slot)) begin
          lines_awaited[c][slot] <= 1'b1;
        end else if (ret_valid[c] && ret_slot == 7'(slot)) begin
          lines_awaited[c][slot] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      load_waits[c] = |lines_awaited[c];
      store_busy[c] = store_rows[c] != 3'd0;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n) begin
        store_rows[c] <= 3'd0;
      end else begin
        store_rows[c] <= store_rows[c] + 3'(send && send_record.part == 2'(c)) - 3'(st_row_done[c]);
      end
    end
  end

  // load commands share the command bus with store rows, so a load row
  // starts only while no store line is in the check, issue or spare
  // register, no row of the row table waits for this lane and no delayed
  // store row leaves
  assign store_ahead = (check_valid && check_stage.store) || (issue_valid && issue_stage.store) || (spare_valid && spare_stage.store);

  // store pacing
  // a partition emits the lines of a store row at a fixed time after its TRF
  // read starts, provided that the read starts 4 cycles after that of a
  // one-line row and 8 after that of a two-line row, because the partition
  // holds one row buffer. the store merge then completes line A 10 cycles
  // after the read starts and line B 14, and takes one line a lane a cycle,
  // so each row is given free completion cycles here, by starting its read
  // up to 3 cycles late. a two-line row takes the cycle right after one
  // already given, or else the latest, so that four rows complete their line
  // A in four cycles and their line B in the next four. rows sent every
  // second cycle then leave no idle cycle on l1d_st, from a burst's first
  // line to its last.
  function automatic logic [2:0] pick_delay(input logic two, input logic [3:0] holdoff_left,
                                            input logic [18:0] busy, input logic [3:1] read_waits);
    logic [3:0] free;
    logic [3:0] joins;
    logic [2:0] pick;
    for (int d = 0; d < 4; d++) begin
      free[d] = !busy[11 + d] && (!two || !busy[15 + d]) && (holdoff_left <= 4'(d)) && (d == 3 || !read_waits[d + 1]);
      joins[d] = free[d] && busy[10 + d];
    end
    pick = 3'b000;
    for (int d = 3; d >= 0; d--) begin
      if (free[d]) begin
        pick = {1'b1, 2'(d)};
      end
    end
    if (two && free[3]) begin
      pick = 3'b111;
    end
    for (int d = 3; d >= 0; d--) begin
      if (two && joins[d]) begin
        pick = {1'b1, 2'(d)};
      end
    end
    return pick;
  endfunction

  assign issue_pick = pick_delay(issue_stage.two, holdoff[issue_stage.part], finish_busy, wait_valid);
  assign table_pick = pick_delay(table_two, holdoff[table_row[2:1]], finish_busy, wait_valid);

  always_comb begin
    finish_next = finish_busy >> 1;
    for (int d = 0; d < 4; d++) begin
      if (send && send_delay == 2'(d)) begin
        finish_next[10 + d] = 1'b1;
        finish_next[14 + d] = finish_next[14 + d] || send_record.two;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      finish_busy <= 19'd0;
    end else begin
      finish_busy <= finish_next;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n) begin
        holdoff[c] <= 4'd0;
      end else if (send && (send_record.part == 2'(c))) begin
        holdoff[c] <= (send_record.two ? 4'd7 : 4'd3) + {2'd0, send_delay};
      end else if (holdoff[c] != 4'd0) begin
        holdoff[c] <= holdoff[c] - 4'd1;
      end
    end
  end

  // lines sent and not yet taken by L1D, against the store merge's room
  assign lines_next = lines_out + (send ? (send_record.two ? 5'd2 : 5'd1) : 5'd0) - {4'd0, st_accepted};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      lines_out <= 5'd0;
      room_one <= 1'b0;
      room_two <= 1'b0;
    end else begin
      lines_out <= lines_next;
      room_one <= lines_next <= 5'(StoreLines - 1);
      room_two <= lines_next <= 5'(StoreLines - 2);
    end
  end

  // lines of the replayed tile sent and not yet taken by L1D. lines are
  // counted by their tile slot both ways: a tile is replayed only once every
  // line of its earlier rows is acknowledged, and a tile that started before
  // the replay holds another slot, so from the lane's take of a replay the
  // count holds the replay's own lines alone
  assign replay_send = send && (send_record.tile == replay_tile);
  assign replay_taken = st_accepted && (st_accepted_tile == replay_tile);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      replay_tile <= 4'd0;
      replay_lines <= 5'd0;
    end else if (next_take && next_replay) begin
      replay_tile <= next_tile;
      replay_lines <= 5'd0;
    end else begin
      replay_lines <= replay_lines + (replay_send ? (send_record.two ? 5'd2 : 5'd1) : 5'd0) - {4'd0, replay_taken};
    end
  end

  // delayed store rows, register k holding the one that leaves k cycles
  // after the next. a row's command, store merge entry and TRF read start
  // leave together
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      wait_valid <= 3'd0;
    end else begin
      for (int k = 1; k < 4; k++) begin
        if (send && send_delay == 2'(k)) begin
          wait_valid[k] <= 1'b1;
        end else if (k < 3) begin
          wait_valid[k] <= wait_valid[k + 1];
        end else begin
          wait_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 1; k < 4; k++) begin
      if (send && send_delay == 2'(k)) begin
        wait_record[k] <= send_record;
      end else if (k < 3) begin
        wait_record[k] <= wait_record[k + 1];
      end
    end
  end

  assign leave = wait_valid[1] || (send && send_delay == 2'd0);
  assign leave_record = wait_valid[1] ? wait_record[1] : send_record;

  // partition command
  // a load row's command leaves with its first line into the check stage,
  // two cycles before that line can be on l1d_req. a store row's command
  // waits until all its lines are clear of the snoop set
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cmd_valid <= 4'd0;
      cmd_entry <= 6'd0;
      cmd_store <= 1'b0;
      cmd_transpose <= 1'b0;
      cmd_tile <= 4'd0;
      cmd_row <= 4'd0;
      cmd_treg <= 3'd0;
      cmd_esize <= 2'd0;
      cmd_offset <= 6'd0;
      cmd_bytes <= 7'd0;
    end else begin
      cmd_valid <= 4'd0;
      if (leave) begin
        cmd_valid[leave_record.part] <= 1'b1;
        cmd_entry <= 6'd0;
        cmd_store <= 1'b1;
        cmd_transpose <= 1'b0;
        cmd_tile <= leave_record.tile;
        cmd_row <= leave_record.row;
        cmd_treg <= leave_record.treg;
        cmd_esize <= leave_record.esize;
        cmd_offset <= leave_record.offset;
        cmd_bytes <= leave_record.bytes;
      end else if (load_start) begin
        cmd_valid[queue_head.part] <= 1'b1;
        cmd_entry <= check_next.entry;
        cmd_store <= 1'b0;
        cmd_transpose <= queue_head.transpose;
        cmd_tile <= queue_head.tile;
        cmd_row <= queue_head.row;
        cmd_treg <= queue_head.treg;
        cmd_esize <= queue_head.esize;
        cmd_offset <= queue_head.offset;
        cmd_bytes <= queue_head.bytes;
      end
    end
  end

  // store merge entry and TRF read start
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stq_push <= 1'b0;
      stq_part <= 2'd0;
      stq_line <= 42'd0;
      stq_two <= 1'b0;
      stq_tile <= 4'd0;
      stq_row <= 4'd0;
      trd_start <= 4'd0;
      trd_treg <= 3'd0;
      trd_row <= 4'd0;
    end else begin
      stq_push <= leave;
      trd_start <= 4'd0;
      if (leave) begin
        stq_part <= leave_record.part;
        stq_line <= leave_record.line;
        stq_two <= leave_record.two;
        stq_tile <= leave_record.tile;
        stq_row <= leave_record.row;
        trd_start[leave_record.part] <= 1'b1;
        trd_treg <= leave_record.treg;
        trd_row <= leave_record.row;
      end
    end
  end

  // l1d request output with skid buffer
  // l1d_req_ready arrives late, so it only steers the output register and
  // the skid valid. the issue stage stops on the registered skid state
  assign issue_tag = {issue_stage.part, issue_stage.entry, issue_stage.half};
  logic req_valid_kept;

  assign out_take = !l1d_req_valid || l1d_req_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !out_take;
    end else begin
      skid_valid <= request_push && !out_take;
    end
  end

  always_ff @(posedge clk_core) begin
    if (request_push) begin
      skid_line <= issue_stage.line;
      skid_tag <= issue_tag;
      skid_replay <= issue_stage.replay;
    end
  end

  // the port shows the valid only while the ports are open, which port_open
  // marks from the edge that samples the core reset low
  always_ff @(posedge clk_core) begin
    if (!port_open) begin
      req_valid_kept <= 1'b0;
    end else if (out_take) begin
      req_valid_kept <= skid_valid || request_push;
    end
  end

  assign l1d_req_valid = req_valid_kept && port_open;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      l1d_req_line <= 42'd0;
      l1d_req_tag <= 9'd0;
      req_replay <= 1'b0;
    end else if (out_take) begin
      if (skid_valid) begin
        l1d_req_line <= skid_line;
        l1d_req_tag <= skid_tag;
        req_replay <= skid_replay;
      end else begin
        l1d_req_line <= issue_stage.line;
        l1d_req_tag <= issue_tag;
        req_replay <= issue_stage.replay;
      end
    end
  end

  // the replayed rows of this lane have been sent once none of them is left
  // in the row loop, the row queue, the check, issue, spare, skid or output
  // register, and L1D has taken every line of them on l1d_st. rows of a tile
  // that started before the replay go on beside it and are not waited for
  assign replay_sent = !(rows_left && tile_replay) && (queue_replays == 3'd0) && !(check_valid && check_stage.replay)
                     && !(issue_valid && issue_stage.replay) && !(spare_valid && spare_stage.replay)
                     && !(skid_valid && skid_replay) && !(l1d_req_valid && req_replay) && (replay_lines == 5'd0);

`ifndef SYNTHESIS
  one_command: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) !(leave && load_start));
  one_row_sent: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) !(store_send && table_send));
  one_read_start: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1)
    !(send && ((send_delay == 2'd0 && wait_valid[1]) || (send_delay == 2'd1 && wait_valid[2]) || (send_delay == 2'd2 && wait_valid[3]))));
  store_rows_counted: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) (st_row_done & ~store_busy) == 4'd0);
  store_lines_kept: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) lines_out <= 5'(StoreLines));
  replay_lines_kept: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) replay_lines <= lines_out);
  replay_lines_counted: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1)
    (replay_taken && !(next_take && next_replay)) |-> (replay_lines != 5'd0));
  replay_rows_queued: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) queue_replays <= queue_count);
  skid_never_overrun: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) request_push |-> !skid_valid);
  line_b_follows_a: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) (check_load && second_line) |-> check_go);
  flush_only_unstarted: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) flush |-> flush_safe);
`endif

endmodule
