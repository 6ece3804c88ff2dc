module tlsu_addr_gen #(
  parameter int RobEntries = 32,
  parameter int StoreLines = 18
) (
  input  logic         clk_core,
  // raw reset pin, read by assertions alone, so that no start state arms them before a reset
  input  logic         pin_rst_n,
  input  logic         rst_n,
  input  logic         port_open,
  input  logic         gen_load,
  input  logic         gen_replay,
  output logic         gen_ready,
  input  logic         flush,
  output logic         flush_safe,
  input  logic         commit_open,
  output logic [15:0]  committed,
  output logic [3:0]   commit_slot,
  input  logic [1:0]   gen_op,
  input  logic [47:0]  gen_base,
  input  logic [31:0]  gen_stride,
  input  logic [4:0]   gen_rows,
  input  logic [6:0]   gen_bytes,
  input  logic [1:0]   gen_esize,
  input  logic [2:0]   gen_treg,
  input  logic [3:0]   gen_tile,
  input  logic [3:0]   gen_first_row,
  input  logic         gen_overlap,
  input  logic         store_row_done,
  input  logic [7:0]   done_valid,
  input  logic [47:0]  done_entry,
  input  logic [15:0]  snoop_valid,
  output logic [83:0]  check_line,
  output logic [7:0]   check_tile,
  input  logic [31:0]  check_hit,
  input  logic [1:0]   st_accepted,
  input  logic [7:0]   st_accepted_tile,
  input  logic [7:0]   st_row_done,
  input  logic [7:0]   ret_valid,
  input  logic [13:0]  ret_slot,
  output logic [7:0]   cmd_valid,
  output logic [47:0]  cmd_entry,
  output logic [7:0]   cmd_store,
  output logic [7:0]   cmd_transpose,
  output logic [31:0]  cmd_tile,
  output logic [31:0]  cmd_row,
  output logic [23:0]  cmd_treg,
  output logic [15:0]  cmd_esize,
  output logic [47:0]  cmd_offset,
  output logic [55:0]  cmd_bytes,
  output logic [1:0]   stq_push,
  output logic [3:0]   stq_part,
  output logic [83:0]  stq_line,
  output logic [1:0]   stq_two,
  output logic [7:0]   stq_tile,
  output logic [7:0]   stq_row,
  output logic [7:0]   trd_start,
  output logic [23:0]  trd_treg,
  output logic [31:0]  trd_row,
  output logic [1:0]   l1d_req_valid,
  input  logic [1:0]   l1d_req_ready,
  output logic [83:0]  l1d_req_line,
  output logic [17:0]  l1d_req_tag,
  output logic         replay_sent
);

  // next tile, taken by each lane once
  logic        next_valid;
  logic [1:0]  next_taken;
  logic [1:0]  lane_take;
  logic [47:0] next_base;
  logic [47:0] next_stride;
  logic [47:0] next_step;
  logic [4:0]  next_rows;
  logic [6:0]  next_bytes;
  logic [3:0]  next_first_row;
  logic        next_store;
  logic        next_transpose;
  logic        next_overlap;
  logic [1:0]  next_esize;
  logic [2:0]  next_treg;
  logic [3:0]  next_tile;
  logic        next_replay;
  logic [47:0] stride_wide;

  // tile start order
  logic        order_push;
  logic [4:0]  order_count;
  logic [1:0]  lane_commit;
  logic        commit_any;
  logic [1:0]  lane_flush_safe;

  // overlapping store rows
  logic [3:0]  serial_row;
  logic        serial_busy;
  logic [1:0]  serial_send;
  logic [1:0]  table_write;
  logic [3:0]  table_write_row [2];
  logic [41:0] table_write_line [2];
  logic [1:0]  table_write_two;
  logic [5:0]  table_write_offset [2];
  logic [3:0]  table_write_tile [2];
  logic [2:0]  table_write_treg [2];
  logic [1:0]  table_write_esize [2];
  logic [6:0]  table_write_bytes [2];
  logic [15:0] table_valid;
  logic [41:0] table_line [16];
  logic [15:0] table_two;
  logic [5:0]  table_offset [16];
  logic [3:0]  table_tile;
  logic [2:0]  table_treg;
  logic [1:0]  table_esize;
  logic [6:0]  table_bytes;
  logic        table_ready;

  // credits
  logic [7:0]  credit_valid;
  logic [5:0]  credit_entry [8];

  // free lists
  logic [7:0]  free_available;
  logic [47:0] free_entry;
  logic [7:0]  free_take;

  // lane buses
  logic [3:0]  lane_cmd_valid [2];
  logic [5:0]  lane_cmd_entry [2];
  logic        lane_cmd_store [2];
  logic        lane_cmd_transpose [2];
  logic [3:0]  lane_cmd_tile [2];
  logic [3:0]  lane_cmd_row [2];
  logic [2:0]  lane_cmd_treg [2];
  logic [1:0]  lane_cmd_esize [2];
  logic [5:0]  lane_cmd_offset [2];
  logic [6:0]  lane_cmd_bytes [2];
  logic [3:0]  lane_trd_start [2];
  logic [2:0]  lane_trd_treg [2];
  logic [3:0]  lane_trd_row [2];
  logic [1:0]  lane_replay_sent;

  // tile load
  assign stride_wide = {{16{gen_stride[31]}}, gen_stride};
  assign gen_ready = !next_valid;

  always_ff @(posedge clk_core) begin
    if (gen_load) begin
      next_base <= gen_base;
      next_stride <= stride_wide;
      next_step <= {stride_wide[46:0], 1'b0};
      next_rows <= gen_rows;
      next_bytes <= gen_bytes;
      next_first_row <= gen_first_row;
      next_store <= gen_op == 2'd1;
      next_transpose <= gen_op == 2'd2;
      next_overlap <= gen_overlap;
      next_esize <= gen_esize;
      next_treg <= gen_treg;
      next_tile <= gen_tile;
      next_replay <= gen_replay;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_taken <= 2'd0;
    end else if (gen_load) begin
      next_valid <= 1'b1;
      next_taken <= 2'd0;
    end else if (flush) begin
      next_valid <= 1'b0;
      next_taken <= 2'd0;
    end else if ((next_taken | lane_take) == 2'b11) begin
      next_valid <= 1'b0;
      next_taken <= 2'd0;
    end else begin
      next_taken <= next_taken | lane_take;
    end
  end

  // tiles start in load order, which is the order of their slots, so the
  // next tile to start is a count. a replayed tile has started already, and
  // a flush drops only tiles that have not
  assign commit_any = |lane_commit;
  assign order_push = gen_load && !gen_replay;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      commit_slot <= 4'd0;
    end else begin
      commit_slot <= commit_slot + {3'd0, commit_any};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || flush) begin
      order_count <= 5'd0;
    end else begin
      order_count <= order_count + {4'd0, order_push} - {4'd0, commit_any};
    end
  end

  always_ff @(posedge clk_core) begin
    for (int t = 0; t < 16; t++) begin
      if (!rst_n) begin
        committed[t] <= 1'b0;
      end else if (order_push && (gen_tile == 4'(t))) begin
        committed[t] <= 1'b0;
      end else if (commit_any && (commit_slot == 4'(t))) begin
        committed[t] <= 1'b1;
      end
    end
  end

  // registered, which is safe because no tile starts while a replay waits,
  // so a generator that is safe to flush stays so
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      flush_safe <= 1'b0;
    end else begin
      flush_safe <= (&lane_flush_safe) && !(next_valid && committed[next_tile]);
    end
  end

  // serial order of overlapping store rows
  // only one such tile is live at a time, and other tiles may be loaded
  // while its rows are sent, so only its own load starts the count
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      serial_row <= 4'd0;
      serial_busy <= 1'b0;
    end else if (gen_load && gen_op == 2'd1 && gen_overlap) begin
      serial_row <= gen_first_row;
      serial_busy <= 1'b0;
    end else if (|serial_send) begin
      serial_row <= serial_row + 4'd1;
      serial_busy <= 1'b1;
    end else if (store_row_done) begin
      serial_busy <= 1'b0;
    end
  end

  // row table of that tile, indexed by row. a lane writes a row once its
  // lines are clear of the snoop set, and the row next in order leaves on
  // its own lane
  always_ff @(posedge clk_core) begin
    for (int r = 0; r < 16; r++) begin
      if (!rst_n) begin
        table_valid[r] <= 1'b0;
      end else if (table_write[r % 2] && table_write_row[r % 2] == 4'(r)) begin
        table_valid[r] <= 1'b1;
      end else if (|serial_send && serial_row == 4'(r)) begin
        table_valid[r] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int r = 0; r < 16; r++) begin
      if (table_write[r % 2] && table_write_row[r % 2] == 4'(r)) begin
        table_line[r] <= table_write_line[r % 2];
        table_two[r] <= table_write_two[r % 2];
        table_offset[r] <= table_write_offset[r % 2];
      end
    end
  end

  // the fields of the tile are the same in every row
  always_ff @(posedge clk_core) begin
    if (table_write[0]) begin
      table_tile <= table_write_tile[0];
      table_treg <= table_write_treg[0];
      table_esize <= table_write_esize[0];
      table_bytes <= table_write_bytes[0];
    end else if (table_write[1]) begin
      table_tile <= table_write_tile[1];
      table_treg <= table_write_treg[1];
      table_esize <= table_write_esize[1];
      table_bytes <= table_write_bytes[1];
    end
  end

  assign table_ready = table_valid[serial_row] && !serial_busy;

  // credit registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credit_valid <= 8'd0;
    end else begin
      credit_valid <= done_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 8; p++) begin
      credit_entry[p] <= done_entry[6*p +: 6];
    end
  end

  // free lists
  for (genvar p = 0; p < 8; p++) begin : g_free
    tlsu_free_list #(
      .Entries(RobEntries)
    ) u_free (
      .clk_core   (clk_core),
      .pin_rst_n  (pin_rst_n),
      .rst_n      (rst_n),
      .take       (free_take[p]),
      .available  (free_available[p]),
      .entry      (free_entry[6*p +: 6]),
      .give       (credit_valid[p]),
      .given_entry(credit_entry[p])
    );
  end

  // lanes
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    tlsu_addr_lane #(
      .Lane(1'(lane)),
      .RobEntries(RobEntries),
      .StoreLines(StoreLines)
    ) u_lane (
      .clk_core           (clk_core),
      .pin_rst_n          (pin_rst_n),
      .rst_n              (rst_n),
      .port_open          (port_open),
      .flush              (flush),
      .flush_safe         (lane_flush_safe[lane]),
      .next_valid         (next_valid && !next_taken[lane]),
      .next_take          (lane_take[lane]),
      .next_replay        (next_replay),
      .next_base          (next_base),
      .next_stride        (next_stride),
      .next_step          (next_step),
      .next_rows          (next_rows),
      .next_bytes         (next_bytes),
      .next_first_row     (next_first_row),
      .next_store         (next_store),
      .next_transpose     (next_transpose),
      .next_overlap       (next_overlap),
      .next_esize         (next_esize),
      .next_treg          (next_treg),
      .next_tile          (next_tile),
      .committed          (committed),
      .commit_open        (commit_open && (order_count != 5'd0)),
      .commit_tile        (commit_slot),
      .commit             (lane_commit[lane]),
      .free_available     (free_available[4*lane +: 4]),
      .free_entry         (free_entry[24*lane +: 24]),
      .free_take          (free_take[4*lane +: 4]),
      .snoop_valid        (snoop_valid),
      .check_line         (check_line[42*lane +: 42]),
      .check_tile         (check_tile[4*lane +: 4]),
      .check_hit          (check_hit[16*lane +: 16]),
      .st_accepted        (st_accepted[lane]),
      .st_accepted_tile   (st_accepted_tile[4*lane +: 4]),
      .st_row_done        (st_row_done[4*lane +: 4]),
      .ret_valid          (ret_valid[4*lane +: 4]),
      .ret_slot           (ret_slot[7*lane +: 7]),
      .table_write        (table_write[lane]),
      .table_write_row    (table_write_row[lane]),
      .table_write_line   (table_write_line[lane]),
      .table_write_two    (table_write_two[lane]),
      .table_write_offset (table_write_offset[lane]),
      .table_write_tile   (table_write_tile[lane]),
      .table_write_treg   (table_write_treg[lane]),
      .table_write_esize  (table_write_esize[lane]),
      .table_write_bytes  (table_write_bytes[lane]),
      .table_ready        (table_ready && serial_row[0] == 1'(lane)),
      .table_row          (serial_row),
      .table_line         (table_line[serial_row]),
      .table_two          (table_two[serial_row]),
      .table_offset       (table_offset[serial_row]),
      .table_tile         (table_tile),
      .table_treg         (table_treg),
      .table_esize        (table_esize),
      .table_bytes        (table_bytes),
      .table_send         (serial_send[lane]),
      .cmd_valid          (lane_cmd_valid[lane]),
      .cmd_entry          (lane_cmd_entry[lane]),
      .cmd_store          (lane_cmd_store[lane]),
      .cmd_transpose      (lane_cmd_transpose[lane]),
      .cmd_tile           (lane_cmd_tile[lane]),
      .cmd_row            (lane_cmd_row[lane]),
      .cmd_treg           (lane_cmd_treg[lane]),
      .cmd_esize          (lane_cmd_esize[lane]),
      .cmd_offset         (lane_cmd_offset[lane]),
      .cmd_bytes          (lane_cmd_bytes[lane]),
      .stq_push           (stq_push[lane]),
      .stq_part           (stq_part[2*lane +: 2]),
      .stq_line           (stq_line[42*lane +: 42]),
      .stq_two            (stq_two[lane]),
      .stq_tile           (stq_tile[4*lane +: 4]),
      .stq_row            (stq_row[4*lane +: 4]),
      .trd_start          (lane_trd_start[lane]),
      .trd_treg           (lane_trd_treg[lane]),
      .trd_row            (lane_trd_row[lane]),
      .l1d_req_valid      (l1d_req_valid[lane]),
      .l1d_req_ready      (l1d_req_ready[lane]),
      .l1d_req_line       (l1d_req_line[42*lane +: 42]),
      .l1d_req_tag        (l1d_req_tag[9*lane +: 9]),
      .replay_sent        (lane_replay_sent[lane])
    );
  end

  // each lane's command bus is shared by its four partitions, which tell
  // their commands apart by cmd_valid
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      cmd_valid[p] = lane_cmd_valid[p / 4][p % 4];
      cmd_entry[6*p +: 6] = lane_cmd_entry[p / 4];
      cmd_store[p] = lane_cmd_store[p / 4];
      cmd_transpose[p] = lane_cmd_transpose[p / 4];
      cmd_tile[4*p +: 4] = lane_cmd_tile[p / 4];
      cmd_row[4*p +: 4] = lane_cmd_row[p / 4];
      cmd_treg[3*p +: 3] = lane_cmd_treg[p / 4];
      cmd_esize[2*p +: 2] = lane_cmd_esize[p / 4];
      cmd_offset[6*p +: 6] = lane_cmd_offset[p / 4];
      cmd_bytes[7*p +: 7] = lane_cmd_bytes[p / 4];
      trd_start[p] = lane_trd_start[p / 4][p % 4];
      trd_treg[3*p +: 3] = lane_trd_treg[p / 4];
      trd_row[4*p +: 4] = lane_trd_row[p / 4];
    end
  end

  // the replay has been sent once the next-tile register has gone to both
  // lanes and each lane has sent its replayed rows. the row table counts
  // only when the replayed tile is itself a store of overlapping rows. another such store, started before the replay or
  // loaded again after it, keeps its rows there until each previous row is
  // acknowledged, and they are no part of the replayed rows
  logic table_replayed;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      table_replayed <= 1'b0;
    end else if (gen_replay) begin
      table_replayed <= gen_op == 2'd1 && gen_overlap;
    end
  end

  assign replay_sent = (&lane_replay_sent) && !next_valid && (!table_replayed || (table_valid == 16'd0));

`ifndef SYNTHESIS
  load_when_ready: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) gen_load |-> (gen_ready || flush));
  one_tile_commits: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) commit_any |-> (order_count != 5'd0));
  one_serial_row: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) serial_send != 2'b11);
`endif

endmodule
