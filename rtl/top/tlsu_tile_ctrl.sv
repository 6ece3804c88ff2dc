module tlsu_tile_ctrl (
  input  logic         clk_core,
  // raw reset pin, read by assertions alone, so that no start state arms them before a reset
  input  logic         pin_rst_n,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         port_open,
  input  logic         scan_en,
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
  input  logic         head_ranged,
  input  logic [41:0]  head_first,
  input  logic [41:0]  head_last,
  input  logic         head_wraps,
  input  logic [41:0]  stay_first,
  input  logic [41:0]  stay_last,
  input  logic [41:0]  after_first,
  input  logic [41:0]  after_last,
  input  logic         queue_busy,
  output logic         queue_pop,
  input  logic         gen_ready,
  input  logic         gen_replay_sent,
  input  logic         gen_flush_safe,
  input  logic [15:0]  committed,
  input  logic [3:0]   commit_slot,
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
  output logic [3:0]   gen_tile,
  output logic [3:0]   gen_first_row,
  output logic         gen_overlap,
  input  logic [1:0]   stq_push,
  input  logic [7:0]   stq_tile,
  input  logic [7:0]   stq_row,
  input  logic [1:0]   stq_two,
  output logic         store_row_done,
  output logic         set_load,
  output logic [3:0]   set_load_tile,
  output logic [15:0]  set_load_value,
  output logic         recapture,
  output logic [15:0]  recapture_tiles,
  input  logic [7:0]   done_valid,
  input  logic [31:0]  done_tile,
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

  typedef struct packed {
    logic [1:0]  op;
    logic [47:0] base;
    logic [31:0] stride;
    logic [4:0]  rows;
    logic [6:0]  bytes;
    logic [1:0]  esize;
    logic [2:0]  treg;
    logic [5:0]  tag;
    logic        overlap;
    logic [41:0] first;
    logic [41:0] last;
    logic        wraps;
  } tile_t;

  // tile slots
  tile_t       head_tile;
  tile_t       slot_tile [16];
  logic [15:0] slot_valid;
  logic [15:0] slot_cancel;
  logic [15:0] slot_store;
  logic [15:0] slot_serial;
  logic [15:0] slot_meets;
  logic [15:0] head_reaches_stay;
  logic [15:0] slot_reaches_stay;
  logic [15:0] head_reaches_after;
  logic [15:0] slot_reaches_after;
  logic        started_reaches;
  logic        after_reaches;
  logic [15:0] head_reaches_kept;
  logic [15:0] slot_reaches_kept;
  logic [15:0] slot_same_treg;
  logic [15:0] slot_all_done;
  logic [15:0] slot_faulted;
  logic [15:0] slot_finish;
  logic [15:0] slot_open;
  logic [15:0] row_done [16];
  logic [15:0] row_fault [16];
  logic [15:0] row_done_next [16];
  logic [15:0] row_fault_next [16];
  logic [15:0] done_set [16];
  logic [15:0] fault_set [16];

  // slot ring
  logic [3:0]  tail;
  logic [3:0]  oldest;
  logic [15:0] from_oldest;
  logic [15:0] later_valid;
  logic        ring_room;

  // start
  logic        slots_empty;
  logic        load_held;
  logic        store_held;
  logic [15:0] head_spare_rows;
  logic        fault_held;
  logic        fence_ok;
  logic        new_ready;
  logic        new_ready_kept;
  logic        start_new;
  logic        start_replay;
  logic        start_restart;
  logic        restart_active;
  logic        reload;
  logic [3:0]  reload_slot;
  logic [3:0]  reload_next;
  logic        commit_hold;

  // completion
  logic        finish_any;
  logic [15:0] finish_pick;
  logic [5:0]  finish_tag;
  logic        error_pop;

  // fault report and answer
  logic        report_candidate;
  logic        report_active;
  logic [3:0]  report_slot;
  logic [15:0] report_onehot;
  logic [4:0]  report_rows;
  logic [5:0]  report_tag;
  logic        report_store;
  logic [3:0]  report_lowest;
  logic [3:0]  report_row;
  logic [15:0] replay_rows;
  logic [31:0] fault_record;
  logic        report_now;
  logic        report_start;
  logic        answer_valid;
  logic        answer_cancel;
  logic        answer_replay;
  logic [15:0] answer_slots;
  logic [15:0] replay_slots;
  logic        replay_pending;
  logic        replay_issuing;
  logic [3:0]  replay_row;
  logic        fault_seen;
  logic        rows_open;

  // store lines awaiting their acknowledgement, per slot and row
  logic [15:0] wait_a [16];
  logic [15:0] wait_b [16];

  // input registers
  logic [7:0]  credit_valid;
  logic [3:0]  credit_tile [8];
  logic [3:0]  credit_row [8];
  logic [7:0]  credit_fault;
  logic [1:0]  ack_valid;
  logic [8:0]  ack_tag [2];
  logic [1:0]  ack_fault;
  logic [1:0]  ret_seen;
  logic [1:0]  ret_later [3];
  logic        ret_fault_seen;
  logic [7:0]  stray_seen;
  logic [3:0]  stray_sum;
  logic [1:0]  ack_good;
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
  logic [3:0]  ack_tile [2];
  logic [3:0]  ack_row [2];
  logic [1:0]  ack_half;
  logic [1:0]  ack_faulted;
  logic [1:0]  ack_finish;
  logic [1:0]  ack_finish_next;
  logic [1:0]  ack_serial;
  logic [1:0]  ack_serial_next;
  logic [15:0] wait_a_next [16];
  logic [15:0] wait_b_next [16];
  logic [15:0] slot_serial_next;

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
      stray_seen <= 8'd0;
    end else begin
      credit_valid <= done_valid;
      stray_seen <= ret_stray;
    end
  end

  // returns and acknowledgements that arrive in a core reset are ignored
  always_ff @(posedge clk_core) begin
    if (!port_rst_n) begin
      ack_valid <= 2'd0;
      ret_seen <= 2'd0;
      ret_fault_seen <= 1'b0;
    end else begin
      ack_valid <= l1d_st_ack_valid;
      ret_seen <= l1d_ret_valid;
      ret_fault_seen <= |(l1d_ret_valid & l1d_ret_fault);
    end
  end

  // a return reaches stray_seen three cycles after ret_seen, and is counted
  // in the same cycle, so a dropped return never shows in LINES
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ret_later[0] <= 2'd0;
      ret_later[1] <= 2'd0;
      ret_later[2] <= 2'd0;
    end else begin
      ret_later[0] <= ret_seen;
      ret_later[1] <= ret_later[0];
      ret_later[2] <= ret_later[1];
    end
  end

  always_ff @(posedge clk_core) begin
    credit_fault <= done_fault;
    ack_fault <= l1d_st_ack_fault;
    for (int p = 0; p < 8; p++) begin
      credit_tile[p] <= done_tile[4*p +: 4];
      credit_row[p] <= done_row[4*p +: 4];
    end
    for (int lane = 0; lane < 2; lane++) begin
      ack_tag[lane] <= l1d_st_ack_tag[9*lane +: 9];
    end
  end

  // slot summaries
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      slot_store[s] = slot_tile[s].op == OpStore;
      slot_serial[s] = slot_store[s] && slot_tile[s].overlap;
      slot_finish[s] = slot_valid[s] && (slot_cancel[s] || (slot_all_done[s] && !slot_faulted[s]));
      slot_open[s] = slot_valid[s] && !slot_all_done[s];
    end
  end

  // slot ring
  // slots are taken in ring order at the tail, and tiles start in the same
  // order, so age is the distance from the oldest live slot. that pointer
  // moves to the first live slot at or after it, a cycle after slots free
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      from_oldest[s] = 4'(s) >= oldest;
    end
  end

  assign later_valid = slot_valid & from_oldest;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      oldest <= 4'd0;
    end else if (later_valid != 16'd0) begin
      oldest <= first_of_sixteen(later_valid);
    end else if (slot_valid != 16'd0) begin
      oldest <= first_of_sixteen(slot_valid);
    end else begin
      oldest <= tail;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tail <= 4'd0;
    end else if (start_new) begin
      tail <= tail + 4'd1;
    end
  end

  // the tail slot is free whenever it is not the oldest. while the pointer
  // lags a freed oldest slot the ring counts as full, so a new tile never
  // takes the place of the oldest
  assign slots_empty = slot_valid == 16'd0;
  assign ring_room = (oldest != tail) || slots_empty;

  // start rules
  // the head waits behind a live slot whose line range shares a line with its
  // own, a load only behind stores. a range that wraps holds the top line of
  // the address space, so two that wrap always meet, and one that wraps meets
  // another that starts at or below its last line or ends at or above its
  // first. loads and stores of one tile register also wait for each other,
  // as the TRF reads of a store must see the writes of older loads and none
  // of younger ones. a store of overlapping rows waits behind another, as
  // both would use the one row table
  //
  // the two compares of each slot are formed a cycle ahead, from the values
  // that the head range and the slot take at the next edge, and registered.
  // the head range takes the entry at the head, or the one after it on a pop.
  // a slot takes the head range only on a start, which pops, so the head that
  // follows is compared with the one that starts
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      head_reaches_stay[s] = slot_tile[s].first <= stay_last;
      slot_reaches_stay[s] = stay_first <= slot_tile[s].last;
      head_reaches_after[s] = slot_tile[s].first <= after_last;
      slot_reaches_after[s] = after_first <= slot_tile[s].last;
    end
  end

  assign started_reaches = head_first <= after_last;
  assign after_reaches = after_first <= head_last;

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < 16; s++) begin
      if (start_new && (tail == 4'(s))) begin
        head_reaches_kept[s] <= started_reaches;
        slot_reaches_kept[s] <= after_reaches;
      end else if (queue_pop) begin
        head_reaches_kept[s] <= head_reaches_after[s];
        slot_reaches_kept[s] <= slot_reaches_after[s];
      end else begin
        head_reaches_kept[s] <= head_reaches_stay[s];
        slot_reaches_kept[s] <= slot_reaches_stay[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic head_reaches;
      logic slot_reaches;
      head_reaches = head_reaches_kept[s];
      slot_reaches = slot_reaches_kept[s];
      slot_meets[s] = ((head_wraps || head_reaches) && (slot_tile[s].wraps || slot_reaches))
                   || (head_wraps && head_reaches) || (slot_tile[s].wraps && slot_reaches);
      slot_same_treg[s] = slot_tile[s].treg == head_treg;
    end
  end

  assign load_held = |(slot_valid & slot_store & (slot_meets | slot_same_treg));
  assign store_held = |(slot_valid & (slot_meets | (~slot_store & slot_same_treg) | (slot_serial & {16{head_overlap}})));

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

  // after a replay no new tile starts until the generator has sent the
  // replayed rows, so no younger tile puts out a line ahead of them
  assign fault_held = (|(slot_valid & slot_faulted)) || fault_seen || replay_pending || replay_issuing;
  assign fence_ok = head_ranged && ((head_op == OpStore) ? !store_held : !load_held);
  assign start_replay = replay_pending && gen_flush_safe;
  assign start_restart = gen_ready && restart_active && !fault_held;

  // a new descriptor is judged from registers one cycle ahead and starts once
  // the next-tile register is free. in between, slots can only be freed and
  // the head only popped by this start, and a fault that holds starts is
  // judged on the faulting return already
  assign new_ready = !restart_active && head_valid && !head_error && ring_room && fence_ok && !fault_held && !ret_fault_seen;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      new_ready_kept <= 1'b0;
    end else begin
      new_ready_kept <= new_ready && !start_new;
    end
  end

  assign start_new = new_ready_kept && gen_ready;
  assign gen_load = start_new || start_restart || start_replay;
  assign gen_replay = start_replay;
  assign flush = start_replay;

  // replay and restart
  // a replay first drops every tile that was loaded but has not started, so
  // the replayed rows go ahead of them. those tiles lie in ring order from
  // the next tile to start up to the tail, and are loaded again from their
  // slots in that order before any new descriptor
  assign reload_next = reload_slot + 4'd1;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      restart_active <= 1'b0;
      reload_slot <= 4'd0;
    end else if (answer_replay) begin
      reload_slot <= report_slot;
    end else if (start_replay) begin
      restart_active <= commit_slot != tail;
      reload_slot <= commit_slot;
    end else if (start_restart) begin
      restart_active <= reload_next != tail;
      reload_slot <= reload_next;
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

  // completion pick, the lowest finishing slot
  assign finish_any = slot_finish != 16'd0;
  assign finish_pick = slot_finish & (~slot_finish + 16'd1);
  assign error_pop = head_valid && head_error && !finish_any;
  assign queue_pop = start_new || error_pop;

  always_comb begin
    finish_tag = 6'd0;
    for (int s = 0; s < 16; s++) begin
      finish_tag = finish_tag | (slot_tile[s].tag & {6{finish_pick[s]}});
    end
  end

  // generator fields
  assign head_tile.op = head_op;
  assign head_tile.base = head_base;
  assign head_tile.stride = head_stride;
  assign head_tile.rows = head_rows;
  assign head_tile.bytes = head_bytes;
  assign head_tile.esize = head_esize;
  assign head_tile.treg = head_treg;
  assign head_tile.tag = head_tag;
  assign head_tile.overlap = head_overlap;
  assign head_tile.first = head_first;
  assign head_tile.last = head_last;
  assign head_tile.wraps = head_wraps;

  assign reload = replay_pending || restart_active;

  assign gen_op = reload ? slot_tile[reload_slot].op : head_op;
  assign gen_base = reload ? slot_tile[reload_slot].base : head_base;
  assign gen_stride = reload ? slot_tile[reload_slot].stride : head_stride;
  assign gen_rows = reload ? slot_tile[reload_slot].rows : head_rows;
  assign gen_bytes = reload ? slot_tile[reload_slot].bytes : head_bytes;
  assign gen_esize = reload ? slot_tile[reload_slot].esize : head_esize;
  assign gen_treg = reload ? slot_tile[reload_slot].treg : head_treg;
  assign gen_overlap = reload ? slot_tile[reload_slot].overlap : head_overlap;
  assign gen_tile = reload ? reload_slot : tail;
  assign gen_first_row = replay_pending ? replay_row : 4'd0;

  // snoop set of a new tile
  assign set_load = start_new;
  assign set_load_tile = tail;
  assign set_load_value = head_set;

  // store rows
  // an acknowledgement that names no waiting store line is dropped and
  // counted as stray. it is checked in one cycle and applied in the next, and
  // a line found good is not expected again meanwhile. a lane's rows have
  // their own parity, so only the lane's own waiting acknowledgement can name
  // the same line
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [3:0] tile;
      logic [3:0] row;
      logic       half;
      logic       expected;
      logic       waiting;
      tile = ack_tag[lane][8:5];
      row = ack_tag[lane][4:1];
      half = ack_tag[lane][0];
      expected = half ? wait_b[tile][row] : wait_a[tile][row];
      waiting = ack_taken[lane] && (ack_tile[lane] == tile) && (ack_row[lane] == row) && (ack_half[lane] == half);
      ack_good[lane] = ack_valid[lane] && (row[0] == 1'(lane)) && expected && !waiting;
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
      ack_tile[lane] <= ack_tag[lane][8:5];
      ack_row[lane] <= ack_tag[lane][4:1];
      ack_half[lane] <= ack_tag[lane][0];
      ack_faulted[lane] <= ack_fault[lane];
    end
  end

  // the row finishes with the acknowledgement of its last waiting line. the
  // finish, and whether the row's slot holds the tile of overlapping rows,
  // are formed a cycle ahead from the acknowledgement register and the values
  // that the wait bits and the slot take at the next edge
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      wait_a_next[s] = wait_a[s];
      wait_b_next[s] = wait_b[s];
      if (start_new && (tail == 4'(s))) begin
        wait_a_next[s] = 16'd0;
        wait_b_next[s] = 16'd0;
      end else begin
        for (int lane = 0; lane < 2; lane++) begin
          if (stq_push[lane] && (stq_tile[4*lane +: 4] == 4'(s))) begin
            wait_a_next[s][stq_row[4*lane +: 4]] = 1'b1;
            wait_b_next[s][stq_row[4*lane +: 4]] = stq_two[lane];
          end
          if (ack_taken[lane] && (ack_tile[lane] == 4'(s))) begin
            if (ack_half[lane]) begin
              wait_b_next[s][ack_row[lane]] = 1'b0;
            end else begin
              wait_a_next[s][ack_row[lane]] = 1'b0;
            end
          end
        end
      end
      slot_serial_next[s] = (start_new && (tail == 4'(s))) ? ((head_op == OpStore) && head_overlap) : slot_serial[s];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [3:0] tile;
      logic [3:0] row;
      logic       half;
      tile = ack_tag[lane][8:5];
      row = ack_tag[lane][4:1];
      half = ack_tag[lane][0];
      ack_finish_next[lane] = ack_good[lane] && !(half ? wait_a_next[tile][row] : wait_b_next[tile][row]);
      ack_serial_next[lane] = slot_serial_next[tile];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ack_finish <= 2'd0;
      ack_serial <= 2'd0;
    end else begin
      ack_finish <= ack_finish_next;
      ack_serial <= ack_serial_next;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < 16; s++) begin
      if (!rst_n) begin
        wait_a[s] <= 16'd0;
        wait_b[s] <= 16'd0;
      end else begin
        wait_a[s] <= wait_a_next[s];
        wait_b[s] <= wait_b_next[s];
      end
    end
  end

  // only one tile of overlapping rows is live, and its rows go one at a time
  always_comb begin
    store_row_done = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      if (ack_finish[lane] && ack_serial[lane]) begin
        store_row_done = 1'b1;
      end
    end
  end

  // row events
  // partition p owns rows with r[0] = p[2] and r[2:1] = p[1:0], so each row
  // listens to one partition's credit and to one store lane
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      for (int r = 0; r < 16; r++) begin
        logic [2:0] part;
        logic credit_hit;
        logic store_hit;
        part = 3'(4 * (r % 2) + (r / 2) % 4);
        credit_hit = credit_valid[part] && (credit_tile[part] == 4'(s)) && (credit_row[part] == 4'(r));
        store_hit = ack_taken[r % 2] && (ack_tile[r % 2] == 4'(s)) && (ack_row[r % 2] == 4'(r));
        done_set[s][r] = credit_hit || (store_hit && ack_finish[r % 2]);
        fault_set[s][r] = (credit_hit && credit_fault[part]) || (store_hit && ack_faulted[r % 2]);
      end
    end
  end

  // fault report pick
  // tiles start in ring order, so a faulted tile is reported once it is the
  // oldest live one: every older tile has then finished, and no older
  // faulting row can still be on its way through a partition
  assign report_candidate = slot_valid[oldest] && !slot_cancel[oldest] && slot_faulted[oldest] && slot_all_done[oldest];
  assign report_now = !report_active && !replay_pending && !replay_issuing && report_candidate;
  assign answer_replay = answer_valid && !answer_cancel;

  // reported tile, read a cycle after the pick
  assign report_rows = slot_tile[report_slot].rows;
  assign report_tag = slot_tile[report_slot].tag;
  assign report_store = slot_store[report_slot];
  assign report_lowest = first_of_sixteen(row_fault[report_slot]);

  // rows past the end of the head descriptor, taken a cycle ahead like the
  // start itself. the head only changes by a start or an error completion,
  // and neither can come between the judging and the start
  always_ff @(posedge clk_core) begin
    head_spare_rows <= ~rows_below(head_rows);
  end

  // slot fields, one clock gate each, written when a new tile takes the slot
  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic  fields_clk;
    tile_t fields;

    tlsu_clock_gate u_fields_gate (
      .clk       (clk_core),
      .reset_n   (rst_n),
      .enable    (start_new && (tail == 4'(s))),
      .scan_en   (scan_en),
      .gated_clk (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      fields <= head_tile;
    end

    assign slot_tile[s] = fields;
  end

  // row state
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      row_done_next[s] = row_done[s] | done_set[s];
      row_fault_next[s] = row_fault[s] | fault_set[s];
      if (answer_slots[s]) begin
        row_fault_next[s] = 16'd0;
      end
      if (replay_slots[s]) begin
        row_done_next[s] = row_done[s] & ~replay_rows;
      end
    end
  end

  // the summaries are taken from the next row state, so they never lag the
  // rows they stand for
  always_ff @(posedge clk_core) begin
    for (int s = 0; s < 16; s++) begin
      if (!rst_n) begin
        slot_valid[s] <= 1'b0;
        slot_cancel[s] <= 1'b0;
        row_done[s] <= 16'd0;
        row_fault[s] <= 16'd0;
        slot_all_done[s] <= 1'b0;
        slot_faulted[s] <= 1'b0;
      end else if (start_new && (tail == 4'(s))) begin
        slot_valid[s] <= 1'b1;
        slot_cancel[s] <= 1'b0;
        row_done[s] <= head_spare_rows;
        row_fault[s] <= 16'd0;
        slot_all_done[s] <= 1'b0;
        slot_faulted[s] <= 1'b0;
      end else begin
        if (finish_pick[s]) begin
          slot_valid[s] <= 1'b0;
        end
        if (answer_slots[s] && !replay_slots[s]) begin
          slot_cancel[s] <= 1'b1;
        end
        row_done[s] <= row_done_next[s];
        row_fault[s] <= row_fault_next[s];
        slot_all_done[s] <= &row_done_next[s];
        slot_faulted[s] <= |row_fault_next[s];
      end
    end
  end

  // the answer is decoded to the reported slot as it is taken, so that the
  // row state of 16 slots does not wait on the decode
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      answer_slots <= 16'd0;
      replay_slots <= 16'd0;
    end else begin
      answer_slots <= (core_replay_valid && core_replay_ready) ? report_onehot : 16'd0;
      replay_slots <= (core_replay_valid && core_replay_ready && !core_replay_cancel) ? report_onehot : 16'd0;
    end
  end

  // fault report
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      report_active <= 1'b0;
      report_start <= 1'b0;
      report_slot <= 4'd0;
      report_onehot <= 16'd0;
      report_row <= 4'd0;
      replay_rows <= 16'd0;
      answer_valid <= 1'b0;
      answer_cancel <= 1'b0;
      replay_pending <= 1'b0;
      replay_issuing <= 1'b0;
      replay_row <= 4'd0;
      fault_record <= 32'd0;
      fault_info <= 32'd0;
    end else begin
      answer_valid <= core_replay_valid && core_replay_ready;
      answer_cancel <= core_replay_cancel;
      report_start <= report_now;
      if (report_now) begin
        report_active <= 1'b1;
        report_slot <= oldest;
        report_onehot <= 16'd1 << oldest;
      end else if (answer_valid) begin
        report_active <= 1'b0;
      end
      if (report_start) begin
        report_row <= report_lowest;
        replay_rows <= rows_below(report_rows) & ~rows_below({1'b0, report_lowest});
        fault_record <= {1'b1, 18'd0, report_store, report_lowest, 2'd0, report_tag};
      end
      // a copy for the register file, which sits in the south strip
      fault_info <= fault_record;
      if (answer_replay) begin
        replay_pending <= 1'b1;
        replay_row <= report_row;
      end else if (start_replay) begin
        replay_pending <= 1'b0;
      end
      if (start_replay) begin
        replay_issuing <= 1'b1;
      end else if (gen_replay_sent) begin
        replay_issuing <= 1'b0;
      end
    end
  end

  // the snoop sets are taken again in the cycle after the replay transfer,
  // when the registered sb_valid holds the value of the transfer cycle
  // tiles that have not started count as queued
  assign recapture = answer_replay;

  always_comb begin
    recapture_tiles = (slot_valid & ~committed) | report_onehot;
  end

  // core ports; the ports show the valids and the ready only while the ports
  // are open, which port_open marks from the edge that samples the core reset
  // low
  logic done_kept;
  logic fault_kept;
  logic replay_kept;

  always_ff @(posedge clk_core) begin
    if (!port_open) begin
      done_kept <= 1'b0;
      fault_kept <= 1'b0;
      replay_kept <= 1'b0;
    end else begin
      done_kept <= finish_any || error_pop;
      fault_kept <= report_start;
      if (report_start) begin
        replay_kept <= 1'b1;
      end else if (core_replay_valid) begin
        replay_kept <= 1'b0;
      end
    end
  end

  assign core_done_valid = done_kept && port_open;
  assign core_fault_valid = fault_kept && port_open;
  assign core_replay_ready = replay_kept && port_open;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      core_done_tag <= 6'd0;
      core_done_status <= 2'd0;
      core_fault_tag <= 6'd0;
      core_fault_row <= 4'd0;
      core_fault_store <= 1'b0;
    end else begin
      if (finish_any) begin
        core_done_tag <= finish_tag;
        core_done_status <= (|(finish_pick & slot_cancel)) ? StatusCancel : StatusDone;
      end else if (error_pop) begin
        core_done_tag <= head_tag;
        core_done_status <= StatusError;
      end
      if (report_start) begin
        core_fault_tag <= report_tag;
        core_fault_row <= report_lowest;
        core_fault_store <= report_store;
      end
    end
  end

  // counters and status
  assign line_events = {2'd0, ret_later[2][0]} + {2'd0, ret_later[2][1]} + {2'd0, ack_taken[0]} + {2'd0, ack_taken[1]};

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
  logic [15:0] done_orphan;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      done_orphan[s] = (|done_set[s]) && !slot_valid[s];
    end
  end

  credit_for_live_row: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) done_orphan == 16'd0);
  replay_answers_report: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) answer_valid |-> report_active);
  answer_names_report: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1)
    answer_valid |-> (answer_slots == report_onehot) && (replay_slots == (answer_cancel ? 16'd0 : report_onehot)));
  tail_slot_free: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) start_new |-> !slot_valid[tail]);
  restart_unstarted: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1)
    start_restart |-> (slot_valid[reload_slot] && !committed[reload_slot]));

  // the compares formed a cycle ahead equal those of the head and slot ranges
  // in every live slot; in four states both are unknown while the head's
  // range is, so the compare is exact
  logic [15:0] reaches_differ;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      reaches_differ[s] = slot_valid[s] &&
                          ((head_reaches_kept[s] !== (slot_tile[s].first <= head_last)) ||
                           (slot_reaches_kept[s] !== (head_first <= slot_tile[s].last)));
    end
  end

  start_compares_current: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1)
    reaches_differ == 16'd0);

  // the finish and the serial flag formed a cycle ahead equal those of the
  // acknowledgement register and the wait bits
  logic [1:0] finish_differ;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic finish_now;
      finish_now = ack_taken[lane] &&
                   !(ack_half[lane] ? wait_a[ack_tile[lane]][ack_row[lane]] : wait_b[ack_tile[lane]][ack_row[lane]]);
      finish_differ[lane] = (ack_finish[lane] !== finish_now) ||
                            (finish_now && (ack_serial[lane] !== slot_serial[ack_tile[lane]]));
    end
  end

  finish_current: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1)
    finish_differ == 2'd0);
`endif

endmodule
