`timescale 1ps/1ps

module tb_tile_gap;

  parameter int ROWS = 4;
  parameter int TILES = 48;
  parameter int DONE_DELAY = 2;

  logic          clk_core = 1'b0;
  logic          rst_n = 1'b0;
  logic          port_rst_n = 1'b0;
  logic          port_open = 1'b0;

  always #455 clk_core = !clk_core;

  // core side
  logic          core_desc_valid;
  logic          core_desc_ready;
  logic [47:0]   core_desc_base = '0;
  logic [5:0]    core_desc_tag = '0;
  logic          core_done_valid;
  logic [5:0]    core_done_tag;
  logic [1:0]    core_done_status;
  logic          core_fault_valid;
  logic [5:0]    core_fault_tag;
  logic [3:0]    core_fault_row;
  logic          core_fault_store;
  logic          core_replay_ready;

  // queue, order check and generator
  logic          head_valid;
  logic          head_error;
  logic [1:0]    head_op;
  logic [47:0]   head_base;
  logic [31:0]   head_stride;
  logic [4:0]    head_rows;
  logic [6:0]    head_bytes;
  logic [1:0]    head_esize;
  logic [2:0]    head_treg;
  logic [5:0]    head_tag;
  logic [15:0]   head_set;
  logic          head_overlap;
  logic          head_ranged;
  logic [41:0]   head_first;
  logic [41:0]   head_last;
  logic          head_wraps;
  logic [41:0]   stay_first;
  logic [41:0]   stay_last;
  logic [41:0]   after_first;
  logic [41:0]   after_last;
  logic          queue_busy;
  logic          queue_pop;
  logic [15:0]   snoop_valid;
  logic          set_load;
  logic [3:0]    set_load_tile;
  logic [15:0]   set_load_value;
  logic          recapture;
  logic [15:0]   recapture_tiles;
  logic [83:0]   check_line;
  logic [7:0]    check_tile;
  logic [31:0]   check_hit;
  logic          gen_load;
  logic          gen_replay;
  logic          gen_ready;
  logic          gen_replay_sent;
  logic          gen_flush;
  logic          gen_flush_safe;
  logic          commit_open;
  logic [15:0]   committed;
  logic [3:0]    commit_slot;
  logic [1:0]    gen_op;
  logic [47:0]   gen_base;
  logic [31:0]   gen_stride;
  logic [4:0]    gen_rows;
  logic [6:0]    gen_bytes;
  logic [1:0]    gen_esize;
  logic [2:0]    gen_treg;
  logic [3:0]    gen_tile;
  logic [3:0]    gen_first_row;
  logic          gen_overlap;
  logic          store_row_done;
  logic [1:0]    stq_push;
  logic [3:0]    stq_part;
  logic [83:0]   stq_line;
  logic [1:0]    stq_two;
  logic [7:0]    stq_tile;
  logic [7:0]    stq_row;
  logic [7:0]    trd_start;
  logic [23:0]   trd_treg;
  logic [31:0]   trd_row;
  logic [1:0]    l1d_req_valid;
  logic [83:0]   l1d_req_line;
  logic [17:0]   l1d_req_tag;
  logic          status_busy;
  logic          status_fault;
  logic          status_stray;
  logic [31:0]   fault_info;
  logic [31:0]   tiles_count;
  logic [31:0]   lines_count;

  // partition side
  logic [7:0]    cmd_valid;
  logic [47:0]   cmd_entry;
  logic [7:0]    cmd_store;
  logic [7:0]    cmd_transpose;
  logic [31:0]   cmd_tile;
  logic [31:0]   cmd_row;
  logic [23:0]   cmd_treg;
  logic [15:0]   cmd_esize;
  logic [47:0]   cmd_offset;
  logic [55:0]   cmd_bytes;
  logic [7:0]    done_valid = '0;
  logic [47:0]   done_entry = '0;
  logic [31:0]   done_tile = '0;
  logic [31:0]   done_row = '0;

  tlsu_desc_queue u_queue (
    .clk_core        (clk_core),
    .pin_rst_n       (rst_n),
    .rst_n           (rst_n),
    .port_open       (port_open),
    .enable          (1'b1),
    .core_desc_valid (core_desc_valid),
    .core_desc_ready (core_desc_ready),
    .core_desc_op    (2'd0),
    .core_desc_base  (core_desc_base),
    .core_desc_stride(32'd64),
    .core_desc_rows  (5'(ROWS)),
    .core_desc_bytes (7'd64),
    .core_desc_esize (2'd0),
    .core_desc_treg  (3'd0),
    .core_desc_tag   (core_desc_tag),
    .snoop_valid     (snoop_valid),
    .recapture       (recapture),
    .pop             (queue_pop),
    .head_valid      (head_valid),
    .head_error      (head_error),
    .head_op         (head_op),
    .head_base       (head_base),
    .head_stride     (head_stride),
    .head_rows       (head_rows),
    .head_bytes      (head_bytes),
    .head_esize      (head_esize),
    .head_treg       (head_treg),
    .head_tag        (head_tag),
    .head_set        (head_set),
    .head_overlap    (head_overlap),
    .head_ranged     (head_ranged),
    .head_first      (head_first),
    .head_last       (head_last),
    .head_wraps      (head_wraps),
    .stay_first      (stay_first),
    .stay_last       (stay_last),
    .after_first     (after_first),
    .after_last      (after_last),
    .busy            (queue_busy)
  );

  tlsu_order_check u_order (
    .clk_core       (clk_core),
    .pin_rst_n      (rst_n),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .sb_valid       (16'd0),
    .sb_line        (672'd0),
    .snoop_valid    (snoop_valid),
    .set_load       (set_load),
    .set_load_tile  (set_load_tile),
    .set_load_value (set_load_value),
    .recapture      (recapture),
    .recapture_tiles(recapture_tiles),
    .check_line     (check_line),
    .check_tile     (check_tile),
    .check_hit      (check_hit)
  );

  tlsu_addr_gen u_gen (
    .clk_core      (clk_core),
    .pin_rst_n     (rst_n),
    .rst_n         (rst_n),
    .port_open     (port_open),
    .gen_load      (gen_load),
    .gen_replay    (gen_replay),
    .gen_ready     (gen_ready),
    .flush         (gen_flush),
    .flush_safe    (gen_flush_safe),
    .commit_open   (commit_open),
    .committed     (committed),
    .commit_slot   (commit_slot),
    .gen_op        (gen_op),
    .gen_base      (gen_base),
    .gen_stride    (gen_stride),
    .gen_rows      (gen_rows),
    .gen_bytes     (gen_bytes),
    .gen_esize     (gen_esize),
    .gen_treg      (gen_treg),
    .gen_tile      (gen_tile),
    .gen_first_row (gen_first_row),
    .gen_overlap   (gen_overlap),
    .store_row_done(store_row_done),
    .done_valid    (done_valid),
    .done_entry    (done_entry),
    .snoop_valid   (snoop_valid),
    .check_line    (check_line),
    .check_tile    (check_tile),
    .check_hit     (check_hit),
    .st_accepted   (2'd0),
    .st_accepted_tile(8'd0),
    .st_row_done   (8'd0),
    .ret_valid     (8'd0),
    .ret_slot      (14'd0),
    .cmd_valid     (cmd_valid),
    .cmd_entry     (cmd_entry),
    .cmd_store     (cmd_store),
    .cmd_transpose (cmd_transpose),
    .cmd_tile      (cmd_tile),
    .cmd_row       (cmd_row),
    .cmd_treg      (cmd_treg),
    .cmd_esize     (cmd_esize),
    .cmd_offset    (cmd_offset),
    .cmd_bytes     (cmd_bytes),
    .stq_push      (stq_push),
    .stq_part      (stq_part),
    .stq_line      (stq_line),
    .stq_two       (stq_two),
    .stq_tile      (stq_tile),
    .stq_row       (stq_row),
    .trd_start     (trd_start),
    .trd_treg      (trd_treg),
    .trd_row       (trd_row),
    .l1d_req_valid (l1d_req_valid),
    .l1d_req_ready (2'b11),
    .l1d_req_line  (l1d_req_line),
    .l1d_req_tag   (l1d_req_tag),
    .replay_sent   (gen_replay_sent)
  );

  tlsu_tile_ctrl u_tile (
    .clk_core          (clk_core),
    .pin_rst_n         (rst_n),
    .rst_n             (rst_n),
    .port_rst_n        (port_rst_n),
    .port_open         (port_open),
    .scan_en           (1'b0),
    .head_valid        (head_valid),
    .head_error        (head_error),
    .head_op           (head_op),
    .head_base         (head_base),
    .head_stride       (head_stride),
    .head_rows         (head_rows),
    .head_bytes        (head_bytes),
    .head_esize        (head_esize),
    .head_treg         (head_treg),
    .head_tag          (head_tag),
    .head_set          (head_set),
    .head_overlap      (head_overlap),
    .head_ranged       (head_ranged),
    .head_first        (head_first),
    .head_last         (head_last),
    .head_wraps        (head_wraps),
    .stay_first        (stay_first),
    .stay_last         (stay_last),
    .after_first       (after_first),
    .after_last        (after_last),
    .queue_busy        (queue_busy),
    .queue_pop         (queue_pop),
    .gen_ready         (gen_ready),
    .gen_replay_sent   (gen_replay_sent),
    .gen_flush_safe    (gen_flush_safe),
    .committed         (committed),
    .commit_slot       (commit_slot),
    .gen_load          (gen_load),
    .gen_replay        (gen_replay),
    .flush             (gen_flush),
    .commit_open       (commit_open),
    .gen_op            (gen_op),
    .gen_base          (gen_base),
    .gen_stride        (gen_stride),
    .gen_rows          (gen_rows),
    .gen_bytes         (gen_bytes),
    .gen_esize         (gen_esize),
    .gen_treg          (gen_treg),
    .gen_tile          (gen_tile),
    .gen_first_row     (gen_first_row),
    .gen_overlap       (gen_overlap),
    .stq_push          (stq_push),
    .stq_tile          (stq_tile),
    .stq_row           (stq_row),
    .stq_two           (stq_two),
    .store_row_done    (store_row_done),
    .set_load          (set_load),
    .set_load_tile     (set_load_tile),
    .set_load_value    (set_load_value),
    .recapture         (recapture),
    .recapture_tiles   (recapture_tiles),
    .done_valid        (done_valid),
    .done_tile         (done_tile),
    .done_row          (done_row),
    .done_fault        (8'd0),
    .ret_stray         (8'd0),
    .l1d_ret_valid     (2'd0),
    .l1d_ret_fault     (2'd0),
    .l1d_st_ack_valid  (2'd0),
    .l1d_st_ack_tag    (18'd0),
    .l1d_st_ack_fault  (2'd0),
    .core_done_valid   (core_done_valid),
    .core_done_tag     (core_done_tag),
    .core_done_status  (core_done_status),
    .core_fault_valid  (core_fault_valid),
    .core_fault_tag    (core_fault_tag),
    .core_fault_row    (core_fault_row),
    .core_fault_store  (core_fault_store),
    .core_replay_valid (1'b0),
    .core_replay_ready (core_replay_ready),
    .core_replay_cancel(1'b0),
    .status_busy       (status_busy),
    .status_fault      (status_fault),
    .status_stray      (status_stray),
    .fault_info        (fault_info),
    .tiles_count       (tiles_count),
    .lines_count       (lines_count)
  );

  // partitions
  // each row command comes back as a done credit a fixed time later, so
  // slots and reorder entries are freed quickly. with credits two cycles
  // after the command, tiles of four rows or more must follow each other
  // without a gap. a tile starts at most every other cycle, so tiles of
  // three rows or fewer leave a lane idle in between
  logic [7:0]  pending_valid [DONE_DELAY];
  logic [47:0] pending_entry [DONE_DELAY];
  logic [31:0] pending_tile [DONE_DELAY];
  logic [31:0] pending_row [DONE_DELAY];

  always_ff @(posedge clk_core) begin
    pending_valid[0] <= rst_n ? cmd_valid & ~cmd_store : 8'd0;
    pending_entry[0] <= cmd_entry;
    pending_tile[0] <= cmd_tile;
    pending_row[0] <= cmd_row;
    for (int stage = 1; stage < DONE_DELAY; stage++) begin
      pending_valid[stage] <= pending_valid[stage - 1];
      pending_entry[stage] <= pending_entry[stage - 1];
      pending_tile[stage] <= pending_tile[stage - 1];
      pending_row[stage] <= pending_row[stage - 1];
    end
    done_valid <= pending_valid[DONE_DELAY - 1];
    done_entry <= pending_entry[DONE_DELAY - 1];
    done_tile <= pending_tile[DONE_DELAY - 1];
    done_row <= pending_row[DONE_DELAY - 1];
  end

  // descriptors, offered back to back
  logic offering = 1'b0;
  int   offered = 0;
  int   completed = 0;

  assign core_desc_valid = offering && (offered < TILES);

  always_ff @(posedge clk_core) begin
    if (core_desc_valid && core_desc_ready) begin
      offered <= offered + 1;
      core_desc_base <= core_desc_base + 48'h1000;
      core_desc_tag <= core_desc_tag + 6'd1;
    end
    if (core_done_valid) begin
      completed <= completed + 1;
    end
  end

  // requests per lane, and the cycles without one between a lane's first
  // and last request
  int requests [2] = '{0, 0};
  int first_cycle [2];
  int last_cycle [2];
  int cycle = 0;

  always_ff @(posedge clk_core) begin
    cycle <= cycle + 1;
    for (int lane = 0; lane < 2; lane++) begin
      if (l1d_req_valid[lane]) begin
        if (requests[lane] == 0) begin
          first_cycle[lane] <= cycle;
        end
        requests[lane] <= requests[lane] + 1;
        last_cycle[lane] <= cycle;
      end
    end
  end

  int errors = 0;

  initial begin
    repeat (3) @(posedge clk_core);
    #1;
    rst_n = 1'b1;
    port_rst_n = 1'b1;
    port_open = 1'b1;
    offering = 1'b1;
    repeat (60 * TILES) @(posedge clk_core);
    #1;

    if (completed != TILES) begin
      $error("%0d of %0d tiles completed", completed, TILES);
      errors++;
    end
    for (int lane = 0; lane < 2; lane++) begin
      int gaps;
      gaps = last_cycle[lane] - first_cycle[lane] + 1 - requests[lane];
      $display("lane %0d: %0d requests in cycles %0d to %0d, %0d idle between",
               lane, requests[lane], first_cycle[lane], last_cycle[lane], gaps);
      if (requests[lane] != TILES * ((ROWS + 1 - lane) / 2)) begin
        $error("lane %0d: %0d requests, expected %0d", lane, requests[lane], TILES * ((ROWS + 1 - lane) / 2));
        errors++;
      end
      if (gaps != 0) begin
        $error("lane %0d: %0d idle cycles between tiles of %0d rows", lane, gaps, ROWS);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("tb_tile_gap: PASS");
    end else begin
      $error("tb_tile_gap: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
