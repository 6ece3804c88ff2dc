module tlsu_tile_ctrl (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         head_valid,
  input  logic         head_error,
  input  logic [1:0]   head_op,
  input  logic [47:0]  head_base,
  input  logic [31:0]  head_stride,
  input  logic [4:0]   head_rows,
  input  logic [6:0]   head_bytes,
  input  logic [1:0]   head_esize,
  input  logic [2:0]   head_treg,
  input  logic [5:0]   head_tag,
  input  logic [15:0]  head_set,
  input  logic         head_overlap,
  input  logic         queue_busy,
  output logic         queue_pop,
  input  logic         gen_ready,
  input  logic         gen_idle,
  input  logic         gen_flush_safe,
  input  logic [3:0]   committed,
  output logic         gen_load,
  output logic         gen_replay,
  output logic         flush,
  output logic         commit_open,
  output logic [1:0]   gen_op,
  output logic [47:0]  gen_base,
  output logic [31:0]  gen_stride,
  output logic [4:0]   gen_rows,
  output logic [6:0]   gen_bytes,
  output logic [1:0]   gen_esize,
  output logic [2:0]   gen_treg,
  output logic [1:0]   gen_tile,
  output logic [3:0]   gen_first_row,
  output logic         gen_overlap,
  input  logic [1:0]   stq_push,
  input  logic [7:0]   stq_row,
  input  logic [1:0]   stq_two,
  output logic         store_row_done,
  output logic         set_load,
  output logic [1:0]   set_load_tile,
  output logic [15:0]  set_load_value,
  output logic         recapture,
  output logic [3:0]   recapture_tiles,
  input  logic [7:0]   done_valid,
  input  logic [15:0]  done_tile,
  input  logic [31:0]  done_row,
  input  logic [7:0]   done_fault,
  input  logic [7:0]   ret_stray,
  input  logic [1:0]   l1d_ret_valid,
  input  logic [1:0]   l1d_ret_fault,
  input  logic [1:0]   l1d_st_ack_valid,
  input  logic [17:0]  l1d_st_ack_tag,
  input  logic [1:0]   l1d_st_ack_fault,
  output logic         core_done_valid,
  output logic [5:0]   core_done_tag,
  output logic [1:0]   core_done_status,
  output logic         core_fault_valid,
  output logic [5:0]   core_fault_tag,
  output logic [3:0]   core_fault_row,
  output logic         core_fault_store,
  input  logic         core_replay_valid,
  output logic         core_replay_ready,
  input  logic         core_replay_cancel,
  output logic         status_busy,
  output logic         status_fault,
  output logic         status_stray,
  output logic [31:0]  fault_info,
  output logic [31:0]  tiles_count,
  output logic [31:0]  lines_count
);

  localparam logic [1:0] OpStore = 2'd1;
  localparam logic [1:0] StatusDone = 2'd0;
  localparam logic [1:0] StatusError = 2'd1;
  localparam logic [1:0] StatusCancel = 2'd2;

  // tile slots
  logic [3:0]  slot_valid;
  logic [3:0]  slot_cancel;
  logic [1:0]  slot_op [4];
  logic [47:0] slot_base [4];
  logic [31:0] slot_stride [4];
  logic [4:0]  slot_rows [4];
  logic [6:0]  slot_bytes [4];
  logic [1:0]  slot_esize [4];
  logic [2:0]  slot_treg [4];
  logic [5:0]  slot_tag [4];
  logic        slot_overlap [4];
  logic [15:0] row_done [4];
  logic [15:0] row_fault [4];
  logic [15:0] row_done_next [4];
  logic [15:0] row_fault_next [4];
  logic [3:0]  slot_all_done;
  logic [3:0]  older [4];
  logic [3:0]  slot_store;
  logic [3:0]  slot_faulted;
  logic [3:0]  slot_finish;
  logic [3:0]  older_faulted;
  logic [3:0]  older_open;
  logic [3:0]  slot_open;
  logic [3:0]  report_candidate;
  logic [3:0]  lowest_fault [4];
  logic [15:0] done_set [4];
  logic [15:0] fault_set [4];

  // start
  logic [3:0]  slot_kept;
  logic        store_held;
  logic        fault_held;
  logic        free_exists;
  logic [1:0]  free_slot;
  logic        fence_ok;
  logic        new_ready;
  logic        new_ready_kept;
  logic [1:0]  new_slot;
  logic        start_new;
  logic        start_replay;
  logic        start_restart;
  logic [3:0]  restart_pending;
  logic        restart_any;
  logic [1:0]  restart_slot;
  logic [3:0]  older_restart;
  logic        commit_hold;

  // completion
  logic        finish_any;
  logic [1:0]  finish_slot;
  logic        error_pop;

  // fault report and answer
  logic        report_active;
  logic [1:0]  report_slot;
  logic [3:0]  report_row;
  logic [15:0] replay_rows;
  logic [31:0] fault_record;
  logic        report_now;
  logic        report_start;
  logic [1:0]  report_pick;
  logic        answer_valid;
  logic        answer_cancel;
  logic        answer_replay;
  logic        replay_pending;
  logic        replay_issuing;
  logic [1:0]  replay_slot;
  logic [3:0]  replay_row;
  logic        fault_seen;
  logic        rows_open;

  // store rows of the one store tile
  logic [1:0]  store_slot;
  logic [15:0] store_sent;
  logic [15:0] store_two;
  logic [15:0] store_ack_a;
  logic [15:0] store_ack_b;
  logic [15:0] store_finish;
  logic [15:0] store_fault;

  // input registers
  logic [7:0]  credit_valid;
  logic [1:0]  credit_tile [8];
  logic [3:0]  credit_row [8];
  logic [7:0]  credit_fault;
  logic [1:0]  ack_valid;
  logic [8:0]  ack_tag [2];
  logic [1:0]  ack_fault;
  logic [1:0]  ret_seen;
  logic        ret_fault_seen;
  logic [7:0]  stray_seen;
  logic [3:0]  stray_sum;
  logic [1:0]  ack_good;
  logic        store_live;
  logic [15:0] expect_a;
  logic [15:0] expect_b;
  logic [2:0]  line_events;
  logic [4:0]  lines_step;

  // counters, each as two halves
  logic        tiles_counted;
  logic [16:0] tiles_low_next;
  logic [15:0] tiles_low;
  logic [15:0] tiles_low_shown;
  logic [15:0] tiles_high;
  logic        tiles_carry;
  logic [16:0] lines_low_next;
  logic [15:0] lines_low;
  logic [15:0] lines_low_shown;
  logic [15:0] lines_high;
  logic        lines_carry;
  logic        lines_borrow;

  // acknowledgements, checked
  logic [1:0]  ack_taken;
  logic [1:0]  ack_dropped;
  logic [3:0]  ack_row [2];
  logic [1:0]  ack_half;
  logic [1:0]  ack_faulted;

  function automatic logic [1:0] first_of_four(input logic [3:0] bits);
    logic [1:0] index;
    index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (bits[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] first_of_sixteen(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [15:0] rows_below(input logic [4:0] count);
    logic [15:0] mask;
    for (int r = 0; r < 16; r++) begin
      mask[r] = 5'(r) < count;
    end
    return mask;
  endfunction

  // input registers
  // ret_stray comes from the far partitions, so it is registered before it
  // is counted
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      credit_valid <= 8'd0;
      ack_valid <= 2'd0;
      ret_seen <= 2'd0;
      ret_fault_seen <= 1'b0;
      stray_seen <= 8'd0;
    end else begin
      credit_valid <= done_valid;
      ack_valid <= l1d_st_ack_valid;
      ret_seen <= l1d_ret_valid;
      ret_fault_seen <= |(l1d_ret_valid & l1d_ret_fault);
      stray_seen <= ret_stray;
    end
  end

  always_ff @(posedge clk_core) begin
    credit_fault <= done_fault;
    ack_fault <= l1d_st_ack_fault;
    for (int p = 0; p < 8; p++) begin
      credit_tile[p] <= done_tile[2*p +: 2];
      credit_row[p] <= done_row[4*p +: 4];
    end
    for (int lane = 0; lane < 2; lane++) begin
      ack_tag[lane] <= l1d_st_ack_tag[9*lane +: 9];
    end
  end

  // slot summaries
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_store[s] = slot_op[s] == OpStore;
      slot_finish[s] = slot_valid[s] && (slot_cancel[s] || (slot_all_done[s] && !slot_faulted[s]));
      slot_open[s] = slot_valid[s] && !slot_all_done[s];
    end
  end

  // start rules
  // a new descriptor is judged on the slots as they are after this cycle's
  // completion
  always_comb begin
    slot_kept = slot_valid;
    if (finish_any) begin
      slot_kept[finish_slot] = 1'b0;
    end
  end

  assign store_held = |(slot_kept & slot_store);
  // a faulting line is known here only once the partition reports its row,
  // 7 or more cycles later, and without the tile. starts stop at the faulting
  // return itself, until every row in flight has been reported
  assign rows_open = |(slot_open & committed);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fault_seen <= 1'b0;
    end else if (ret_fault_seen) begin
      fault_seen <= 1'b1;
    end else if (!rows_open) begin
      fault_seen <= 1'b0;
    end
  end

  // after a replay no new tile starts until the generator is idle again, so
  // no younger tile puts out a line ahead of the replayed rows
  assign fault_held = (|(slot_valid & slot_faulted)) || fault_seen || replay_pending || replay_issuing;
  assign free_exists = slot_kept != 4'b1111;
  assign free_slot = first_of_four(~slot_kept);
  assign fence_ok = (head_op == OpStore) ? (slot_kept == 4'd0) : !store_held;
  // a replay first drops every tile that was loaded but has not started, so
  // the replayed rows go ahead of them. those tiles are loaded again from
  // their slots, oldest first, before any new descriptor
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      older_restart[s] = 1'b0;
      for (int t = 0; t < 4; t++) begin
        if ((t != s) && older[t][s] && restart_pending[t]) begin
          older_restart[s] = 1'b1;
        end
      end
    end
  end

  // the pick is registered. a restart follows the flush, or the previous
  // restart's take of the next-tile register, by two cycles or more
  assign restart_any = |restart_pending;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      restart_slot <= 2'd0;
    end else begin
      restart_slot <= first_of_four(restart_pending & ~older_restart);
    end
  end
  assign start_replay = replay_pending && gen_flush_safe;
  assign start_restart = gen_ready && restart_any && !fault_held;

  // a new descriptor is judged from registers one cycle ahead and starts once
  // the next-tile register is free. in between, slots can only be freed and
  // the head only popped by this start, and a fault that holds starts is
  // judged on the faulting return already
  assign new_ready = !restart_any && head_valid && !head_error && free_exists && fence_ok && !fault_held && !ret_fault_seen;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      new_ready_kept <= 1'b0;
    end else begin
      new_ready_kept <= new_ready && !start_new;
    end
  end

  always_ff @(posedge clk_core) begin
    new_slot <= free_slot;
  end

  assign start_new = new_ready_kept && gen_ready;
  assign gen_load = start_new || start_restart || start_replay;
  assign gen_replay = start_replay;
  assign flush = start_replay;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      restart_pending <= 4'd0;
    end else if (start_replay) begin
      for (int s = 0; s < 4; s++) begin
        restart_pending[s] <= slot_valid[s] && !committed[s] && (replay_slot != 2'(s));
      end
    end else if (start_restart) begin
      restart_pending[restart_slot] <= 1'b0;
    end
  end

  // tiles that have not started wait at the check stage
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      commit_hold <= 1'b0;
    end else begin
      commit_hold <= fault_held;
    end
  end

  assign commit_open = !commit_hold;

  // completion pick
  assign finish_any = |slot_finish;
  assign finish_slot = first_of_four(slot_finish);
  assign error_pop = head_valid && head_error && !finish_any;
  assign queue_pop = start_new || error_pop;

  // generator fields
  always_comb begin
    if (replay_pending) begin
      gen_op = slot_op[replay_slot];
      gen_base = slot_base[replay_slot];
      gen_stride = slot_stride[replay_slot];
      gen_rows = slot_rows[replay_slot];
      gen_bytes = slot_bytes[replay_slot];
      gen_esize = slot_esize[replay_slot];
      gen_treg = slot_treg[replay_slot];
      gen_tile = replay_slot;
      gen_first_row = replay_row;
      gen_overlap = slot_overlap[replay_slot];
    end else if (restart_any) begin
      gen_op = slot_op[restart_slot];
      gen_base = slot_base[restart_slot];
      gen_stride = slot_stride[restart_slot];
      gen_rows = slot_rows[restart_slot];
      gen_bytes = slot_bytes[restart_slot];
      gen_esize = slot_esize[restart_slot];
      gen_treg = slot_treg[restart_slot];
      gen_tile = restart_slot;
      gen_first_row = 4'd0;
      gen_overlap = slot_overlap[restart_slot];
    end else begin
      gen_op = head_op;
      gen_base = head_base;
      gen_stride = head_stride;
      gen_rows = head_rows;
      gen_bytes = head_bytes;
      gen_esize = head_esize;
      gen_treg = head_treg;
      gen_tile = new_slot;
      gen_first_row = 4'd0;
      gen_overlap = head_overlap;
    end
  end

  // snoop set of a new tile
  assign set_load = start_new;
  assign set_load_tile = new_slot;
  assign set_load_value = head_set;

  // store rows
  // an acknowledgement that names no outstanding line of the store tile is
  // dropped and counted as stray. it is checked in one cycle and applied in
  // the next, and a line found good is not expected again meanwhile
  assign store_live = slot_valid[store_slot] && slot_store[store_slot];

  assign expect_a = store_sent & ~store_ack_a;
  assign expect_b = store_sent & store_two & ~store_ack_b;

  // a lane's rows have their own parity, so only the lane's own waiting
  // acknowledgement can name the same line
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [3:0] row;
      logic       half;
      logic       waiting;
      row = ack_tag[lane][6:3];
      half = ack_tag[lane][2];
      waiting = ack_taken[lane] && (ack_row[lane] == row) && (ack_half[lane] == half);
      ack_good[lane] = ack_valid[lane] && store_live && (ack_tag[lane][8:7] == store_slot) && (ack_tag[lane][1:0] == 2'd0) &&
                       (row[0] == 1'(lane)) && (half ? expect_b[row] : expect_a[row]) && !waiting;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ack_taken <= 2'd0;
      ack_dropped <= 2'd0;
    end else begin
      ack_taken <= ack_good;
      ack_dropped <= ack_valid & ~ack_good;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < 2; lane++) begin
      ack_row[lane] <= ack_tag[lane][6:3];
      ack_half[lane] <= ack_tag[lane][2];
      ack_faulted[lane] <= ack_fault[lane];
    end
  end

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      store_finish[r] = store_sent[r] && store_ack_a[r] && (store_ack_b[r] || !store_two[r]);
      store_fault[r] = 1'b0;
      for (int lane = 0; lane < 2; lane++) begin
        if (ack_taken[lane] && ack_faulted[lane] && (ack_row[lane] == 4'(r))) begin
          store_fault[r] = 1'b1;
        end
      end
    end
  end

  assign store_row_done = |store_finish;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      store_sent <= 16'd0;
      store_two <= 16'd0;
      store_ack_a <= 16'd0;
      store_ack_b <= 16'd0;
    end else begin
      store_sent <= store_sent & ~store_finish;
      for (int lane = 0; lane < 2; lane++) begin
        if (stq_push[lane]) begin
          store_sent[stq_row[4*lane +: 4]] <= 1'b1;
          store_two[stq_row[4*lane +: 4]] <= stq_two[lane];
          store_ack_a[stq_row[4*lane +: 4]] <= 1'b0;
          store_ack_b[stq_row[4*lane +: 4]] <= 1'b0;
        end
        if (ack_taken[lane] && !ack_half[lane]) begin
          store_ack_a[ack_row[lane]] <= 1'b1;
        end
        if (ack_taken[lane] && ack_half[lane]) begin
          store_ack_b[ack_row[lane]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      store_slot <= 2'd0;
    end else if (start_new && (head_op == OpStore)) begin
      store_slot <= new_slot;
    end
  end

  // row events
  // partition p owns rows with r[0] = p[2] and r[2:1] = p[1:0], so each row
  // listens to one partition's credit and to one store lane
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 16; r++) begin
        logic [2:0] part;
        logic credit_hit;
        logic store_hit;
        part = 3'(4 * (r % 2) + (r / 2) % 4);
        credit_hit = credit_valid[part] && (credit_tile[part] == 2'(s)) && (credit_row[part] == 4'(r));
        store_hit = store_slot == 2'(s);
        done_set[s][r] = credit_hit || (store_hit && store_finish[r]);
        fault_set[s][r] = (credit_hit && credit_fault[part]) || (store_hit && store_fault[r]);
      end
    end
  end

  // lowest faulting row, read a cycle after the report is picked
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      lowest_fault[s] = first_of_sixteen(row_fault[s]);
    end
  end

  // fault report pick, oldest first
  // a tile is reported only when every older tile has all its rows back,
  // because an older faulting row may still be on its way through a
  // partition
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      older_faulted[s] = 1'b0;
      older_open[s] = 1'b0;
      for (int t = 0; t < 4; t++) begin
        if ((t != s) && older[t][s] && slot_valid[t] && slot_faulted[t]) begin
          older_faulted[s] = 1'b1;
        end
        if ((t != s) && older[t][s] && slot_open[t] && committed[t]) begin
          older_open[s] = 1'b1;
        end
      end
      report_candidate[s] = slot_valid[s] && !slot_cancel[s] && slot_faulted[s] && slot_all_done[s] && !older_faulted[s] && !older_open[s];
    end
  end

  assign report_pick = first_of_four(report_candidate);
  assign report_now = !report_active && !replay_pending && !replay_issuing && (|report_candidate);
  assign answer_replay = answer_valid && !answer_cancel;

  // slots
  always_ff @(posedge clk_core) begin
    for (int s = 0; s < 4; s++) begin
      if (start_new && (new_slot == 2'(s))) begin
        slot_op[s] <= head_op;
        slot_base[s] <= head_base;
        slot_stride[s] <= head_stride;
        slot_rows[s] <= head_rows;
        slot_bytes[s] <= head_bytes;
        slot_esize[s] <= head_esize;
        slot_treg[s] <= head_treg;
        slot_tag[s] <= head_tag;
        slot_overlap[s] <= head_overlap;
      end
    end
  end

  // row state
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      row_done_next[s] = row_done[s] | done_set[s];
      row_fault_next[s] = row_fault[s] | fault_set[s];
      if (answer_valid && (report_slot == 2'(s))) begin
        row_fault_next[s] = 16'd0;
        if (!answer_cancel) begin
          row_done_next[s] = row_done[s] & ~replay_rows;
        end
      end
    end
  end

  // the summaries are taken from the next row state, so they never lag the
  // rows they stand for
  always_ff @(posedge clk_core) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        slot_valid[s] <= 1'b0;
        slot_cancel[s] <= 1'b0;
        row_done[s] <= 16'd0;
        row_fault[s] <= 16'd0;
        slot_all_done[s] <= 1'b0;
        slot_faulted[s] <= 1'b0;
        older[s] <= 4'd0;
      end else if (start_new && (new_slot == 2'(s))) begin
        slot_valid[s] <= 1'b1;
        slot_cancel[s] <= 1'b0;
        row_done[s] <= ~rows_below(head_rows);
        row_fault[s] <= 16'd0;
        slot_all_done[s] <= 1'b0;
        slot_faulted[s] <= 1'b0;
        older[s] <= 4'd0;
      end else begin
        if (finish_any && (finish_slot == 2'(s))) begin
          slot_valid[s] <= 1'b0;
        end
        if (start_new) begin
          older[s][new_slot] <= slot_valid[s];
        end
        if (answer_valid && answer_cancel && (report_slot == 2'(s))) begin
          slot_cancel[s] <= 1'b1;
        end
        row_done[s] <= row_done_next[s];
        row_fault[s] <= row_fault_next[s];
        slot_all_done[s] <= &row_done_next[s];
        slot_faulted[s] <= |row_fault_next[s];
      end
    end
  end

  // fault report
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      report_active <= 1'b0;
      report_start <= 1'b0;
      report_slot <= 2'd0;
      report_row <= 4'd0;
      replay_rows <= 16'd0;
      answer_valid <= 1'b0;
      answer_cancel <= 1'b0;
      replay_pending <= 1'b0;
      replay_issuing <= 1'b0;
      replay_slot <= 2'd0;
      replay_row <= 4'd0;
      fault_record <= 32'd0;
      fault_info <= 32'd0;
    end else begin
      answer_valid <= core_replay_valid && core_replay_ready;
      answer_cancel <= core_replay_cancel;
      report_start <= report_now;
      if (report_now) begin
        report_active <= 1'b1;
        report_slot <= report_pick;
      end else if (answer_valid) begin
        report_active <= 1'b0;
      end
      if (report_start) begin
        report_row <= lowest_fault[report_slot];
        replay_rows <= rows_below(slot_rows[report_slot]) & ~rows_below({1'b0, lowest_fault[report_slot]});
        fault_record <= {1'b1, 18'd0, slot_store[report_slot], lowest_fault[report_slot], 2'd0, slot_tag[report_slot]};
      end
      // a copy for the register file, which sits in the south strip
      fault_info <= fault_record;
      if (answer_replay) begin
        replay_pending <= 1'b1;
        replay_slot <= report_slot;
        replay_row <= report_row;
      end else if (start_replay) begin
        replay_pending <= 1'b0;
      end
      if (start_replay) begin
        replay_issuing <= 1'b1;
      end else if (gen_idle) begin
        replay_issuing <= 1'b0;
      end
    end
  end

  // the snoop sets are taken again in the cycle after the replay transfer,
  // when the registered sb_valid holds the value of the transfer cycle
  // tiles that have not started count as queued
  assign recapture = answer_replay;

  always_comb begin
    recapture_tiles = slot_valid & ~committed;
    recapture_tiles[report_slot] = 1'b1;
  end

  // core ports
  always_ff @(posedge clk_core) begin
    if (!port_rst_n) begin
      core_done_valid <= 1'b0;
      core_done_tag <= 6'd0;
      core_done_status <= 2'd0;
      core_fault_valid <= 1'b0;
      core_fault_tag <= 6'd0;
      core_fault_row <= 4'd0;
      core_fault_store <= 1'b0;
      core_replay_ready <= 1'b0;
    end else begin
      core_done_valid <= finish_any || error_pop;
      if (finish_any) begin
        core_done_tag <= slot_tag[finish_slot];
        core_done_status <= slot_cancel[finish_slot] ? StatusCancel : StatusDone;
      end else if (error_pop) begin
        core_done_tag <= head_tag;
        core_done_status <= StatusError;
      end
      core_fault_valid <= report_start;
      if (report_start) begin
        core_fault_tag <= slot_tag[report_slot];
        core_fault_row <= lowest_fault[report_slot];
        core_fault_store <= slot_store[report_slot];
      end
      if (report_start) begin
        core_replay_ready <= 1'b1;
      end else if (core_replay_valid) begin
        core_replay_ready <= 1'b0;
      end
    end
  end

  // counters and status
  // stray returns are counted when they arrive and taken off again when the
  // partition drops them, a few cycles later
  assign line_events = {2'd0, ret_seen[0]} + {2'd0, ret_seen[1]} + {2'd0, ack_taken[0]} + {2'd0, ack_taken[1]};

  always_comb begin
    stray_sum = 4'd0;
    for (int p = 0; p < 8; p++) begin
      stray_sum = stray_sum + {3'd0, stray_seen[p]};
    end
  end

  // the high half of each counter takes the carry of the low half a cycle
  // later, and the low half is shown a cycle late to match, so a read never
  // sees a carry on its way
  assign tiles_counted = core_done_valid && (core_done_status == StatusDone);
  assign tiles_low_next = {1'b0, tiles_low} + {16'd0, tiles_counted};
  assign lines_low_next = {1'b0, lines_low} + {{12{lines_step[4]}}, lines_step};
  assign tiles_count = {tiles_high, tiles_low_shown};
  assign lines_count = {lines_high, lines_low_shown};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tiles_low <= 16'd0;
      tiles_low_shown <= 16'd0;
      tiles_high <= 16'd0;
      tiles_carry <= 1'b0;
      lines_low <= 16'd0;
      lines_low_shown <= 16'd0;
      lines_high <= 16'd0;
      lines_carry <= 1'b0;
      lines_borrow <= 1'b0;
      lines_step <= 5'd0;
      status_busy <= 1'b0;
      status_fault <= 1'b0;
      status_stray <= 1'b0;
    end else begin
      {tiles_carry, tiles_low} <= tiles_low_next;
      tiles_low_shown <= tiles_low;
      tiles_high <= tiles_high + {15'd0, tiles_carry};
      lines_step <= {2'd0, line_events} - {1'd0, stray_sum};
      lines_low <= lines_low_next[15:0];
      lines_carry <= lines_low_next[16] && !lines_step[4];
      lines_borrow <= lines_low_next[16] && lines_step[4];
      lines_low_shown <= lines_low;
      lines_high <= lines_high + {15'd0, lines_carry} - {15'd0, lines_borrow};
      status_busy <= queue_busy || (|slot_valid);
      status_fault <= report_active;
      status_stray <= status_stray || (|stray_seen) || (|ack_dropped);
    end
  end

`ifndef SYNTHESIS
  logic [3:0] done_orphan;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      done_orphan[s] = (|done_set[s]) && !slot_valid[s];
    end
  end

  credit_for_live_row: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) done_orphan == 4'd0);
  replay_answers_report: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) answer_valid |-> report_active);
`endif

endmodule
