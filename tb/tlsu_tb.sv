`timescale 1ns/1ps

`include "tlsu_bench_pkg.svh"

module tlsu_tb;
  import tlsu_model_pkg::*;
  import tlsu_bench_pkg::*;

  logic clk_core;
  logic rst_core_n;
  logic pclk;
  logic apb_presetn;
  logic scan_en;
  logic [40:0] scan_in;
  logic [40:0] scan_out;

  logic core_desc_valid;
  logic core_desc_ready;
  logic [1:0] core_desc_op;
  logic [47:0] core_desc_base;
  logic [31:0] core_desc_stride;
  logic [4:0] core_desc_rows;
  logic [6:0] core_desc_bytes;
  logic [1:0] core_desc_esize;
  logic [2:0] core_desc_treg;
  logic [5:0] core_desc_tag;
  logic core_done_valid;
  logic [5:0] core_done_tag;
  logic [1:0] core_done_status;
  logic core_fault_valid;
  logic [5:0] core_fault_tag;
  logic [3:0] core_fault_row;
  logic core_fault_store;
  logic core_replay_valid;
  logic core_replay_ready;
  logic core_replay_cancel;

  logic [15:0] sb_valid;
  logic [671:0] sb_line;

  logic [1:0] l1d_req_valid;
  logic [1:0] l1d_req_ready;
  logic [83:0] l1d_req_line;
  logic [17:0] l1d_req_tag;
  logic [1:0] l1d_ret_valid;
  logic [17:0] l1d_ret_tag;
  logic [1:0] l1d_ret_fault;
  logic [1023:0] l1d_ret_data;

  logic [1:0] l1d_st_valid;
  logic [1:0] l1d_st_ready;
  logic [83:0] l1d_st_line;
  logic [17:0] l1d_st_tag;
  logic [127:0] l1d_st_be;
  logic [1023:0] l1d_st_data;
  logic [1:0] l1d_st_ack_valid;
  logic [17:0] l1d_st_ack_tag;
  logic [1:0] l1d_st_ack_fault;

  logic [1:0] trf_wr_valid;
  logic [5:0] trf_wr_treg;
  logic [1:0] trf_wr_col;
  logic [7:0] trf_wr_index;
  logic [3:0] trf_wr_esize;
  logic [127:0] trf_wr_mask;
  logic [1023:0] trf_wr_data;

  logic [7:0] trf_rd_valid;
  logic [23:0] trf_rd_treg;
  logic [31:0] trf_rd_row;
  logic [15:0] trf_rd_slice;
  logic [1023:0] trf_rd_data;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  tlsu dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .pclk(pclk),
    .apb_presetn(apb_presetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .core_desc_valid(core_desc_valid),
    .core_desc_ready(core_desc_ready),
    .core_desc_op(core_desc_op),
    .core_desc_base(core_desc_base),
    .core_desc_stride(core_desc_stride),
    .core_desc_rows(core_desc_rows),
    .core_desc_bytes(core_desc_bytes),
    .core_desc_esize(core_desc_esize),
    .core_desc_treg(core_desc_treg),
    .core_desc_tag(core_desc_tag),
    .core_done_valid(core_done_valid),
    .core_done_tag(core_done_tag),
    .core_done_status(core_done_status),
    .core_fault_valid(core_fault_valid),
    .core_fault_tag(core_fault_tag),
    .core_fault_row(core_fault_row),
    .core_fault_store(core_fault_store),
    .core_replay_valid(core_replay_valid),
    .core_replay_ready(core_replay_ready),
    .core_replay_cancel(core_replay_cancel),
    .sb_valid(sb_valid),
    .sb_line(sb_line),
    .l1d_req_valid(l1d_req_valid),
    .l1d_req_ready(l1d_req_ready),
    .l1d_req_line(l1d_req_line),
    .l1d_req_tag(l1d_req_tag),
    .l1d_ret_valid(l1d_ret_valid),
    .l1d_ret_tag(l1d_ret_tag),
    .l1d_ret_fault(l1d_ret_fault),
    .l1d_ret_data(l1d_ret_data),
    .l1d_st_valid(l1d_st_valid),
    .l1d_st_ready(l1d_st_ready),
    .l1d_st_line(l1d_st_line),
    .l1d_st_tag(l1d_st_tag),
    .l1d_st_be(l1d_st_be),
    .l1d_st_data(l1d_st_data),
    .l1d_st_ack_valid(l1d_st_ack_valid),
    .l1d_st_ack_tag(l1d_st_ack_tag),
    .l1d_st_ack_fault(l1d_st_ack_fault),
    .trf_wr_valid(trf_wr_valid),
    .trf_wr_treg(trf_wr_treg),
    .trf_wr_col(trf_wr_col),
    .trf_wr_index(trf_wr_index),
    .trf_wr_esize(trf_wr_esize),
    .trf_wr_mask(trf_wr_mask),
    .trf_wr_data(trf_wr_data),
    .trf_rd_valid(trf_rd_valid),
    .trf_rd_treg(trf_rd_treg),
    .trf_rd_row(trf_rd_row),
    .trf_rd_slice(trf_rd_slice),
    .trf_rd_data(trf_rd_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  localparam bit [11:0] REG_CTRL = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_FAULT_INFO = 12'h008;
  localparam bit [11:0] REG_TILES = 12'h00c;
  localparam bit [11:0] REG_LINES = 12'h010;
  localparam bit [11:0] REG_CONFIG = 12'h014;
  localparam bit [11:0] REG_SCRATCH = 12'h018;

  // internal reset ends 48 cycles after release, ports stay closed 4 more
  localparam int RESET_STRETCH = 48;
  localparam int RESET_CLOSED = 52;

  // the port valids and readies follow the pin, so they are low from the edge after the one that samples it low
  localparam int RESET_ACTS = 2;
  localparam int APB_CORE_WAITS = 8;

  // a faulted tile whose rows have all finished is reported this many cycles after the last older completion
  localparam int FAULT_AFTER_OLDER = 3;

  // and at most this many after its last return or acknowledgement when it is the oldest live tile
  localparam int FAULT_AFTER_LAST = 12;

  // CTRL reaches the core side at most 8 pclk periods after the internal reset ends
  localparam int READY_AFTER_RESET = RESET_STRETCH + 92;

  typedef struct {
    bit [8:0] tag;
    line_t line;
    bit fault;
    int due;
    mask_t enables;
    data_t data;
  } pending_t;

  string test_name;
  int seed;
  real period_ns;
  int cycle;
  int cycle_limit;
  tlsu_model model;

  // reset tracking
  int reset_low;
  int reset_age;
  int since_release;
  bit judging;
  int core_resets;
  bit partition_checks;

  // TRF read request, last cycle
  bit read_hold_armed;
  bit [23:0] read_treg_last;
  bit [31:0] read_row_last;

  // core side
  tlsu_core_queue core;
  tlsu_generator gen;
  int desc_gap_percent;
  int accepted_count;
  int last_accept_cycle;
  int first_ready_after_reset;
  int ready_rise_after_reset;
  bit ctrl_enable;

  bit fault_pending;
  bit [5:0] fault_pending_tag;
  int fault_pending_row;
  bit fault_pending_store;
  int fault_pending_cycle;
  int done_cycle[64];
  bit replay_request;
  bit replay_cancel_request;
  bit replay_presenting;
  bit auto_replay;
  int auto_delay;
  int auto_cancel_percent;
  int auto_fix_percent;
  int replays_of_tag[64];

  // L1D
  int req_ready_percent[2];
  int st_ready_percent[2];
  bit req_hold;
  bit st_hold;
  // a lane's ready stays low until this cycle
  int req_hold_until[2];
  int st_hold_until[2];
  int hit_min;
  int hit_max;
  int miss_percent;
  int miss_min;
  int miss_max;
  bit returns_in_order;
  int ack_min;
  int ack_max;
  bit acks_in_order;
  bit load_fault_lines[line_t];
  bit store_fault_lines[line_t];
  int return_delay_lines[line_t];
  int ack_delay_lines[line_t];
  pending_t return_queue[2][$];
  pending_t ack_queue[2][$];
  bit stray_request;
  bit stray_ack_request;
  int strays_sent;
  bit reset_noise;
  int stray_period;

  // TRF reads, served two edges after they are sampled
  bit [127:0] read_stage[8];
  bit read_staged[8];

  // store buffer
  bit [15:0] sb_valid_next;
  line_t sb_line_next[16];
  bit sb_random;
  int sb_percent;
  int sb_quiet[16];
  int entry_rise_cycle[16];
  int sb_drain_cycle[16];
  line_t sb_candidates[$];

  // measurements
  bit measuring;
  bit measure_stores;
  int measure_first;
  int measure_last;
  int measure_lines;
  int measure_cycles[$];
  int latency_max;
  int writes_total;

  bit [1023:0] noise;

  // clocks
  initial begin
    real high;
    real low;
    clk_core = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) clk_core = 1;
      #(high) clk_core = 0;
    end
  end

  initial begin
    pclk = 0;
    #3.3;
    forever #5 pclk = ~pclk;
  end

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  task automatic send(tlsu_desc desc, bit first = 0);
    int tag = core.free_tag();
    while (tag < 0) begin
      @(negedge clk_core);
      tag = core.free_tag();
    end
    core.reserve(desc, tag, first);
  endtask

  // reset

  task automatic core_reset_flush();
    return_queue[0].delete();
    return_queue[1].delete();
    ack_queue[0].delete();
    ack_queue[1].delete();
    foreach (model.tiles[i]) core.reserved[model.tiles[i].desc.tag] = 0;
    model.clear();
    fault_pending = 0;
    replay_request = 0;
    replay_presenting = 0;
    core_resets++;
    strays_sent = 0;
  endtask

  task automatic check_reset_outputs(bit in_reset);
    string when = in_reset ? $sformatf("with rst_core_n sampled low %0d times", reset_low)
                           : $sformatf("%0d cycles after the core reset", since_release);
    if (core_desc_ready !== 1'b0) fail($sformatf("core_desc_ready high %s", when));
    if (core_replay_ready !== 1'b0) fail($sformatf("core_replay_ready high %s", when));
    if (l1d_req_valid !== 2'b00) fail($sformatf("l1d_req_valid high %s", when));
    if (l1d_st_valid !== 2'b00) fail($sformatf("l1d_st_valid high %s", when));
    if (trf_wr_valid !== 2'b00) fail($sformatf("trf_wr_valid high %s", when));
    if (trf_rd_valid !== 8'h00) fail($sformatf("trf_rd_valid high %s", when));
    if (core_done_valid !== 1'b0) fail($sformatf("core_done_valid high %s", when));
    if (core_fault_valid !== 1'b0) fail($sformatf("core_fault_valid high %s", when));
  endtask

  // a lane's tile register and row change only with the first slice of a row
  task automatic check_read_hold();
    for (int lane = 0; lane < 8; lane++) begin
      bit first_slice = trf_rd_valid[lane] === 1'b1 && trf_rd_slice[2*lane +: 2] === 2'd0;
      if (read_hold_armed && !first_slice && trf_rd_treg[3*lane +: 3] !== read_treg_last[3*lane +: 3])
        fail($sformatf("trf_rd_treg lane %0d moved from %0d to %0d outside a first slice", lane,
                       read_treg_last[3*lane +: 3], trf_rd_treg[3*lane +: 3]));
      if (read_hold_armed && !first_slice && trf_rd_row[4*lane +: 4] !== read_row_last[4*lane +: 4])
        fail($sformatf("trf_rd_row lane %0d moved from %0d to %0d outside a first slice", lane,
                       read_row_last[4*lane +: 4], trf_rd_row[4*lane +: 4]));
    end
    read_treg_last = trf_rd_treg;
    read_row_last = trf_rd_row;
    read_hold_armed = 1;
  endtask

  // engine outputs, checked against the state before this edge's inputs

  task automatic check_outputs();
    if (scan_out !== '0) fail($sformatf("scan_out %h in functional mode", scan_out));
    if ($isunknown({core_desc_ready, core_done_valid, core_fault_valid, core_replay_ready, l1d_req_valid,
                    l1d_st_valid, trf_wr_valid, trf_rd_valid}))
      fail("a valid or ready output is unknown");

    for (int lane = 0; lane < 2; lane++)
      if (trf_wr_valid[lane]) begin
        int latency = model.trf_write(lane, int'(trf_wr_treg[3*lane +: 3]), trf_wr_col[lane], int'(trf_wr_index[4*lane +: 4]),
                                      int'(trf_wr_esize[2*lane +: 2]), trf_wr_mask[64*lane +: 64], trf_wr_data[512*lane +: 512]);
        writes_total++;
        if (latency >= 0) begin
          if (latency > latency_max) latency_max = latency;
          latency_limit: assert (latency <= RETURN_LATENCY_LIMIT)
            else $error("trf_wr lane %0d return latency %0d above %0d", lane, latency, RETURN_LATENCY_LIMIT);
          latency_exact: assert (latency == RETURN_LATENCY)
            else $error("trf_wr lane %0d return latency %0d, specified %0d", lane, latency, RETURN_LATENCY);
          if (latency != RETURN_LATENCY) fail($sformatf("trf_wr lane %0d return latency %0d", lane, latency));
        end
      end
    model.write_deadlines();

    for (int lane = 0; lane < 8; lane++)
      if (trf_rd_valid[lane]) model.trf_read(lane, int'(trf_rd_treg[3*lane +: 3]), int'(trf_rd_row[4*lane +: 4]));

    for (int lane = 0; lane < 2; lane++)
      model.request_port(lane, l1d_req_valid[lane], l1d_req_ready[lane], l1d_req_line[42*lane +: 42],
                         l1d_req_tag[9*lane +: 9], sb_valid, sb_line);
    for (int lane = 0; lane < 2; lane++)
      model.store_port(lane, l1d_st_valid[lane], l1d_st_ready[lane], l1d_st_line[42*lane +: 42],
                       l1d_st_tag[9*lane +: 9], l1d_st_be[64*lane +: 64], l1d_st_data[512*lane +: 512], sb_valid, sb_line);

    if (core_done_valid) begin
      tlsu_tile tile = model.find_tag(core_done_tag);
      model.done(core_done_tag, int'(core_done_status));
      done_cycle[core_done_tag] = cycle;
      if (tile != null) core.reserved[core_done_tag] = 0;
    end

    if (core_fault_valid) begin
      model.fault(core_fault_tag, int'(core_fault_row), core_fault_store);
      fault_pending = 1;
      fault_pending_tag = core_fault_tag;
      fault_pending_row = int'(core_fault_row);
      fault_pending_store = core_fault_store;
      fault_pending_cycle = cycle;
    end

    if (core_desc_ready && ready_rise_after_reset < 0) ready_rise_after_reset = since_release;
    if (since_release == READY_AFTER_RESET && ready_rise_after_reset < 0 && ctrl_enable && apb_presetn === 1'b1)
      fail($sformatf("core_desc_ready still low %0d cycles after the core reset with ENABLE set", since_release));

    if (core_replay_ready && !model.replay_expected(0)) fail("core_replay_ready high with no fault reported");
    if (!core_replay_ready && model.replay_expected(1)) fail("core_replay_ready low while a fault is unanswered");
  endtask

  // inputs taken at this edge

  task automatic take_inputs();
    if (core_desc_valid && core_desc_ready) begin
      model.accept(core.presented, sb_valid);
      core.presenting = 0;
      accepted_count++;
      last_accept_cycle = cycle;
      if (first_ready_after_reset < 0) first_ready_after_reset = since_release;
    end

    if (core_replay_valid && core_replay_ready) begin
      model.replay(core_replay_cancel, sb_valid);
      replay_request = 0;
      replay_presenting = 0;
      fault_pending = 0;
    end

    for (int lane = 0; lane < 2; lane++) begin
      if (l1d_req_valid[lane] && l1d_req_ready[lane]) begin
        pending_t entry;
        line_t line = l1d_req_line[42*lane +: 42];
        int delay = chance(miss_percent) ? $urandom_range(miss_max, miss_min) : $urandom_range(hit_max, hit_min);
        if (return_delay_lines.exists(line)) delay += return_delay_lines[line];
        entry.tag = l1d_req_tag[9*lane +: 9];
        entry.line = line;
        entry.fault = load_fault_lines.exists(line);
        entry.due = cycle + delay;
        entry.enables = 0;
        entry.data = '0;
        return_queue[lane].push_back(entry);
        if (measuring && !measure_stores) begin
          if (measure_first < 0) measure_first = cycle;
          measure_last = cycle;
          measure_lines++;
          measure_cycles.push_back(cycle);
        end
      end
      if (l1d_st_valid[lane] && l1d_st_ready[lane]) begin
        pending_t entry;
        line_t line = l1d_st_line[42*lane +: 42];
        int delay = $urandom_range(ack_max, ack_min);
        if (ack_delay_lines.exists(line)) delay += ack_delay_lines[line];
        entry.tag = l1d_st_tag[9*lane +: 9];
        entry.line = line;
        entry.fault = store_fault_lines.exists(line);
        entry.due = cycle + delay;
        entry.enables = l1d_st_be[64*lane +: 64];
        entry.data = l1d_st_data[512*lane +: 512];
        ack_queue[lane].push_back(entry);
        if (measuring && measure_stores) begin
          if (measure_first < 0) measure_first = cycle;
          measure_last = cycle;
          measure_lines++;
          measure_cycles.push_back(cycle);
        end
      end
    end

    for (int lane = 0; lane < 2; lane++) begin
      if (l1d_ret_valid[lane])
        model.line_return(lane, l1d_ret_tag[9*lane +: 9], l1d_ret_fault[lane], l1d_ret_data[512*lane +: 512]);
      if (l1d_st_ack_valid[lane]) model.store_ack(lane, l1d_st_ack_tag[9*lane +: 9], l1d_st_ack_fault[lane]);
    end

    model.snoop_update(sb_valid);
  endtask

  // next values of the inputs

  function automatic int pick(int lane, bit acks);
    int found = -1;
    int count = 0;
    int size = acks ? ack_queue[lane].size() : return_queue[lane].size();
    bit in_order = acks ? acks_in_order : returns_in_order;
    for (int i = 0; i < size; i++) begin
      int due = acks ? ack_queue[lane][i].due : return_queue[lane][i].due;
      if (due > cycle + 1) continue;
      count++;
      if (found < 0) found = i;
      else if (in_order) begin
        if (due < (acks ? ack_queue[lane][found].due : return_queue[lane][found].due)) found = i;
      end else if ($urandom_range(count - 1, 0) == 0) found = i;
    end
    return found;
  endfunction

  task automatic drive_l1d(bit in_reset);
    bit [1:0] req_ready = 0;
    bit [1:0] st_ready = 0;
    bit [1:0] ret_valid = 0;
    bit [17:0] ret_tag = noise[17:0];
    bit [1:0] ret_fault = noise[19:18];
    bit [1023:0] ret_data = noise;
    bit [1:0] ack_valid = 0;
    bit [17:0] ack_tag = noise[47:30];
    bit [1:0] ack_fault = noise[49:48];

    for (int lane = 0; lane < 2; lane++) begin
      int found;
      req_ready[lane] = !in_reset && !req_hold && cycle >= req_hold_until[lane] && chance(req_ready_percent[lane]);
      st_ready[lane] = !in_reset && !st_hold && cycle >= st_hold_until[lane] && chance(st_ready_percent[lane]);
      if (in_reset) begin
        if (reset_noise) begin
          ret_valid[lane] = noise[60 + lane];
          ack_valid[lane] = noise[62 + lane];
        end
        continue;
      end

      found = pick(lane, 0);
      if (found >= 0) begin
        pending_t entry = return_queue[lane][found];
        return_queue[lane].delete(found);
        ret_valid[lane] = 1;
        ret_tag[9*lane +: 9] = entry.tag;
        ret_fault[lane] = entry.fault;
        if (!entry.fault) ret_data[512*lane +: 512] = model.memory.read(entry.line);
      end else if (stray_request && lane == 0) begin
        bit [8:0] tag = 9'($urandom);
        while (model.request_known(0, tag) || return_queue[0].size() > 0) tag = tag + 1;
        ret_valid[0] = 1;
        ret_tag[8:0] = tag;
        ret_fault[0] = 0;
        stray_request = 0;
        strays_sent++;
      end

      found = pick(lane, 1);
      if (found >= 0) begin
        pending_t entry = ack_queue[lane][found];
        ack_queue[lane].delete(found);
        if (!entry.fault) model.memory.write(entry.line, entry.enables, entry.data);
        ack_valid[lane] = 1;
        ack_tag[9*lane +: 9] = entry.tag;
        ack_fault[lane] = entry.fault;
      end else if (stray_ack_request && lane == 1) begin
        bit [8:0] tag = 9'($urandom);
        while (model.store_known(1, tag) || ack_queue[1].size() > 0) tag = tag + 1;
        ack_valid[1] = 1;
        ack_tag[17:9] = tag;
        ack_fault[1] = 0;
        stray_ack_request = 0;
        strays_sent++;
      end
    end

    l1d_req_ready <= req_ready;
    l1d_st_ready <= st_ready;
    l1d_ret_valid <= ret_valid;
    l1d_ret_tag <= ret_tag;
    l1d_ret_fault <= ret_fault;
    l1d_ret_data <= ret_data;
    l1d_st_ack_valid <= ack_valid;
    l1d_st_ack_tag <= ack_tag;
    l1d_st_ack_fault <= ack_fault;
  endtask

  task automatic drive_trf();
    bit [1023:0] data = {noise[511:0], noise[1023:512]};
    for (int lane = 0; lane < 8; lane++)
      if (read_staged[lane]) data[128*lane +: 128] = read_stage[lane];
    trf_rd_data <= data;
  endtask

  // the slice sampled at this edge is driven at the next one
  task automatic stage_trf_reads();
    for (int lane = 0; lane < 8; lane++) begin
      read_staged[lane] = trf_rd_valid[lane] === 1'b1;
      if (read_staged[lane])
        read_stage[lane] = model.regfile.slice(int'(trf_rd_treg[3*lane +: 3]), int'(trf_rd_row[4*lane +: 4]),
                                               int'(trf_rd_slice[2*lane +: 2]));
    end
  endtask

  task automatic drive_core(bit in_reset);
    if (!in_reset && !core.presenting && core.waiting.size() > 0 && !chance(desc_gap_percent)) begin
      core.presented = core.waiting.pop_front();
      core.presenting = 1;
    end
    if (core.presenting && !in_reset) begin
      core_desc_valid <= 1;
      core_desc_op <= core.presented.op;
      core_desc_base <= core.presented.base;
      core_desc_stride <= core.presented.stride;
      core_desc_rows <= core.presented.rows;
      core_desc_bytes <= core.presented.bytes;
      core_desc_esize <= core.presented.esize;
      core_desc_treg <= core.presented.treg;
      core_desc_tag <= core.presented.tag;
    end else begin
      core_desc_valid <= 0;
      core_desc_op <= noise[101:100];
      core_desc_base <= noise[147:100];
      core_desc_stride <= noise[231:200];
      core_desc_rows <= noise[304:300];
      core_desc_bytes <= noise[406:400];
      core_desc_esize <= noise[501:500];
      core_desc_treg <= noise[602:600];
      core_desc_tag <= noise[705:700];
    end

    if (!in_reset && auto_replay && fault_pending && !replay_request && cycle >= fault_pending_cycle + auto_delay)
      auto_answer();
    if (replay_request && !in_reset) begin
      replay_presenting = 1;
      core_replay_valid <= 1;
      core_replay_cancel <= replay_cancel_request;
    end else begin
      core_replay_valid <= 0;
      core_replay_cancel <= noise[800];
    end
  endtask

  function automatic void fix_row(tlsu_desc desc, int row);
    for (int h = 0; h < desc.line_count(row); h++) begin
      line_t line = desc.row_line(row, h);
      if (load_fault_lines.exists(line)) load_fault_lines.delete(line);
      if (store_fault_lines.exists(line)) store_fault_lines.delete(line);
    end
  endfunction

  task automatic auto_answer();
    tlsu_tile tile = model.find_tag(fault_pending_tag);
    replays_of_tag[fault_pending_tag]++;
    replay_cancel_request = chance(auto_cancel_percent);
    if (tile != null && !replay_cancel_request && (chance(auto_fix_percent) || replays_of_tag[fault_pending_tag] > 2)) begin
      fix_row(tile.desc, fault_pending_row);
      replays_of_tag[fault_pending_tag] = 0;
    end
    replay_request = 1;
  endtask

  // entries rise only on lines no accepted tile uses, so every drain is ordered against every tile
  task automatic drive_store_buffer(bit in_reset);
    for (int i = 0; i < 16; i++) begin
      if (!sb_valid_next[i]) sb_quiet[i]++;
      if (!sb_random || in_reset) continue;
      if (sb_valid_next[i] && cycle >= sb_drain_cycle[i]) begin
        data_t bytes = {noise[255:0], noise[1023:768]};
        model.memory.write(sb_line_next[i], mask_t'({$urandom, $urandom}), bytes);
        sb_valid_next[i] = 0;
        sb_quiet[i] = 0;
      end else if (!sb_valid_next[i] && sb_quiet[i] >= 1 && chance(sb_percent) && sb_candidates.size() > 0) begin
        line_t line = sb_candidates[$urandom_range(sb_candidates.size() - 1, 0)];
        if (!model.line_in_use(line)) begin
          sb_line_next[i] = line;
          sb_valid_next[i] = 1;
          sb_drain_cycle[i] = cycle + $urandom_range(60, 2);
        end
      end
    end
    for (int i = 0; i < 16; i++)
      if (sb_valid_next[i] && sb_valid[i] !== 1'b1) entry_rise_cycle[i] = cycle + 1;
    sb_valid <= sb_valid_next;
    for (int i = 0; i < 16; i++) sb_line[42*i +: 42] <= sb_line_next[i];
  endtask

  task automatic step();
    bit in_reset = !rst_core_n;
    cycle++;
    model.cycle = cycle;
    noise = {noise[990:0], noise[1023:991] ^ 33'($urandom)};

    if (cycle > cycle_limit || model.errors > 30) begin
      if (model.errors > 30) $display("BENCH FAIL %0d errors in test %s", model.errors, test_name);
      else $display("BENCH FAIL watchdog: %0d cycles in test %s", cycle, test_name);
      $finish;
    end

    if (in_reset) begin
      if (reset_low == 0) begin
        core_reset_flush();
        reset_age = 0;
        $display("[%0d] core reset", cycle);
      end
      reset_low++;
      since_release = 0;
    end else if (reset_low > 0) begin
      $display("[%0d] core reset released after %0d cycles", cycle, reset_low);
      if (!partition_checks && reset_low >= 8) begin
        $asserton;
        partition_checks = 1;
      end
      reset_low = 0;
      since_release = 0;
      first_ready_after_reset = -1;
      ready_rise_after_reset = -1;
    end else since_release++;
    if (reset_age < RESET_ACTS) reset_age++;

    // outputs count once the reset has acted
    if (reset_age >= RESET_ACTS) judging = 1;
    if (judging && reset_age >= RESET_ACTS) begin
      if (in_reset || since_release <= RESET_CLOSED) check_reset_outputs(in_reset);
      if (!in_reset) check_outputs();
    end else if (judging)
      for (int lane = 0; lane < 2; lane++)
        if (trf_wr_valid[lane] === 1'b1)
          model.regfile.write(int'(trf_wr_treg[3*lane +: 3]), trf_wr_col[lane], int'(trf_wr_index[4*lane +: 4]),
                              int'(trf_wr_esize[2*lane +: 2]), trf_wr_mask[64*lane +: 64], trf_wr_data[512*lane +: 512]);
    if (judging && !in_reset && since_release > RESET_CLOSED) check_read_hold();
    else read_hold_armed = 0;
    if (!in_reset) take_inputs();

    if (stray_period > 0 && cycle % stray_period == 0) stray_request = 1;
    drive_store_buffer(in_reset);
    drive_l1d(in_reset);
    drive_trf();
    stage_trf_reads();
    drive_core(in_reset);
    scan_in <= noise[40:0];
  endtask

  always @(posedge clk_core) step();

  // APB master, one transfer at a time from a queue

  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
  } apb_op_t;

  apb_op_t apb_queue[$];
  apb_op_t apb_current;
  int apb_phase;
  int apb_waits;
  int apb_started;
  int apb_finished;
  bit [31:0] apb_rdata;
  bit apb_error;

  always @(posedge pclk) begin
    if (apb_presetn !== 1'b1) ctrl_enable = 0;
    if (apb_phase == 2 && apb_pready === 1'b1) begin
      apb_rdata = apb_prdata;
      apb_error = apb_pslverr;
      if (apb_current.write && apb_current.address == REG_CTRL && !apb_pslverr) ctrl_enable = apb_current.data[0];
      apb_finished++;
      apb_phase = 0;
    end else if (apb_phase == 2) begin
      apb_waits++;
      if (apb_waits > 40) begin
        fail($sformatf("APB access to %h never completed", apb_current.address));
        apb_finished++;
        apb_phase = 0;
      end
    end else if (apb_phase == 1) apb_phase = 2;

    if (apb_phase == 0 && apb_presetn === 1'b1 && apb_queue.size() > 0) begin
      apb_current = apb_queue.pop_front();
      apb_waits = 0;
      apb_started++;
      apb_phase = 1;
    end

    if (apb_phase == 0) begin
      apb_psel <= 0;
      apb_penable <= 0;
      apb_pwrite <= noise[0];
      apb_paddr <= noise[43:32];
      apb_pwdata <= noise[95:64];
    end else begin
      apb_psel <= 1;
      apb_penable <= apb_phase == 2;
      apb_pwrite <= apb_current.write;
      apb_paddr <= apb_current.address;
      apb_pwdata <= apb_current.write ? apb_current.data : noise[127:96];
    end
  end

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, output int waits);
    apb_op_t op;
    int ticket;
    op.write = write;
    op.address = address;
    op.data = wdata;
    apb_queue.push_back(op);
    ticket = apb_started + apb_queue.size();
    while (apb_finished < ticket) @(negedge pclk);
    rdata = apb_rdata;
    error = apb_error;
    waits = apb_waits;
  endtask

  function automatic bit core_side(bit [11:0] address);
    return address == REG_STATUS || address == REG_FAULT_INFO || address == REG_TILES || address == REG_LINES;
  endfunction

  function automatic bit mapped(bit [11:0] address);
    return address <= REG_SCRATCH && address[1:0] == 0;
  endfunction

  function automatic void apb_judge(bit write, bit [11:0] address, bit error, bit expect_error, int waits);
    if (error != expect_error)
      fail($sformatf("APB %s %h gave PSLVERR %0d, expected %0d", write ? "write" : "read", address, error, expect_error));
    if (mapped(address) && !core_side(address) && waits != 0)
      fail($sformatf("APB access to %h took %0d wait states", address, waits));
    if (core_side(address) && waits > APB_CORE_WAITS)
      fail($sformatf("APB access to %h took %0d wait states", address, waits));
  endfunction

  task automatic apb_write(bit [11:0] address, bit [31:0] data, bit expect_error = 0);
    bit [31:0] rdata;
    bit error;
    int waits;
    apb_access(1, address, data, rdata, error, waits);
    apb_judge(1, address, error, expect_error, waits);
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 0);
    bit error;
    int waits;
    apb_access(0, address, 0, data, error, waits);
    apb_judge(0, address, error, expect_error, waits);
  endtask

  function automatic void apb_compare(bit [11:0] address, bit [31:0] data, bit [31:0] expected, bit [31:0] mask);
    if ((data & mask) != (expected & mask))
      fail($sformatf("APB register %h reads %h, expected %h under %h", address, data, expected, mask));
  endfunction

  task automatic apb_check(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = '1);
    bit [31:0] data;
    apb_read(address, data);
    apb_compare(address, data, expected, mask);
  endtask

  // waits and traffic settings

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  function automatic bit l1d_idle();
    return return_queue[0].size() == 0 && return_queue[1].size() == 0 && ack_queue[0].size() == 0 && ack_queue[1].size() == 0;
  endfunction

  function automatic bit engine_idle();
    return core.empty() && model.idle() && l1d_idle() && !fault_pending && !replay_request;
  endfunction

  task automatic wait_idle(int limit = 20000);
    int waited = 0;
    while (!engine_idle() && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (!engine_idle()) report_busy(limit);
  endtask

  function automatic void report_busy(int limit);
    fail($sformatf("engine not idle after %0d cycles: %0d queued, %0d in flight", limit, core.waiting.size(), model.tiles.size()));
    foreach (model.tiles[i])
      $display("  in flight: %s state %0d pass %0d started %0d", model.tiles[i].desc.image(), model.tiles[i].state,
               model.tiles[i].pass, model.tiles[i].started);
  endfunction

  task automatic wait_fault(int limit = 5000);
    int waited = 0;
    while (!fault_pending && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (!fault_pending) fail("no fault reported");
  endtask

  task automatic answer(bit cancel);
    replay_cancel_request = cancel;
    replay_request = 1;
    while (replay_request) @(negedge clk_core);
  endtask

  // the pclk side sees the end of a core reset up to three pclk periods late
  task automatic wait_reset_seen();
    wait_cycles(RESET_STRETCH + 4);
    repeat (4) @(negedge pclk);
  endtask

  task automatic wait_ready(int limit = 2000);
    int waited = 0;
    while (core_desc_ready !== 1'b1 && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (core_desc_ready !== 1'b1) fail("core_desc_ready never rose");
  endtask

  task automatic traffic_defaults();
    req_ready_percent[0] = 100;
    req_ready_percent[1] = 100;
    st_ready_percent[0] = 100;
    st_ready_percent[1] = 100;
    req_hold = 0;
    st_hold = 0;
    req_hold_until = '{0, 0};
    st_hold_until = '{0, 0};
    hit_min = 4;
    hit_max = 4;
    miss_percent = 0;
    miss_min = 40;
    miss_max = 40;
    returns_in_order = 1;
    ack_min = 4;
    ack_max = 4;
    acks_in_order = 1;
    desc_gap_percent = 0;
    auto_replay = 0;
    auto_delay = 6;
    auto_cancel_percent = 0;
    auto_fix_percent = 100;
  endtask

  task automatic traffic_random();
    req_ready_percent[0] = 70;
    req_ready_percent[1] = 80;
    st_ready_percent[0] = 65;
    st_ready_percent[1] = 75;
    hit_min = 1;
    hit_max = 20;
    miss_percent = 15;
    miss_min = 40;
    miss_max = 160;
    returns_in_order = 0;
    ack_min = 1;
    ack_max = 30;
    acks_in_order = 0;
    desc_gap_percent = 30;
  endtask

  task automatic measure_start(bit stores = 0);
    measuring = 1;
    measure_stores = stores;
    measure_first = -1;
    measure_last = -1;
    measure_lines = 0;
    measure_cycles.delete();
  endtask

  // power-up: both resets, then ENABLE

  task automatic start_up();
    rst_core_n = 0;
    apb_presetn = 0;
    repeat (3) @(negedge pclk);
    apb_presetn = 1;
    wait_cycles(20);
    rst_core_n = 1;
    wait_reset_seen();
    apb_write(REG_CTRL, 1);
    wait_ready();
    if (first_ready_after_reset >= 0 && first_ready_after_reset <= RESET_CLOSED)
      fail($sformatf("descriptor accepted %0d cycles after reset", first_ready_after_reset));
  endtask

  task automatic init_bench();
    rst_core_n = 0;
    apb_presetn = 0;
    scan_en = 0;
    scan_in = 0;
    core_desc_valid = 0;
    core_desc_op = 0;
    core_desc_base = 0;
    core_desc_stride = 0;
    core_desc_rows = 0;
    core_desc_bytes = 0;
    core_desc_esize = 0;
    core_desc_treg = 0;
    core_desc_tag = 0;
    core_replay_valid = 0;
    core_replay_cancel = 0;
    sb_valid = 0;
    sb_line = '0;
    l1d_req_ready = 0;
    l1d_ret_valid = 0;
    l1d_ret_tag = 0;
    l1d_ret_fault = 0;
    l1d_ret_data = '0;
    l1d_st_ready = 0;
    l1d_st_ack_valid = 0;
    l1d_st_ack_tag = 0;
    l1d_st_ack_fault = 0;
    trf_rd_data = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    apb_phase = 0;
    apb_waits = 0;
    apb_started = 0;
    apb_finished = 0;
    apb_rdata = 0;
    apb_error = 0;

    cycle = 0;
    cycle_limit = 60000;
    reset_low = 0;
    reset_age = 0;
    since_release = 0;
    judging = 0;
    core_resets = 0;
    partition_checks = 0;
    desc_gap_percent = 0;
    accepted_count = 0;
    last_accept_cycle = -1;
    first_ready_after_reset = -1;
    ready_rise_after_reset = -1;
    ctrl_enable = 0;
    for (int i = 0; i < 64; i++) replays_of_tag[i] = 0;
    fault_pending = 0;
    fault_pending_tag = 0;
    fault_pending_row = 0;
    fault_pending_store = 0;
    fault_pending_cycle = 0;
    for (int i = 0; i < 64; i++) done_cycle[i] = -1;
    replay_request = 0;
    replay_cancel_request = 0;
    replay_presenting = 0;
    stray_request = 0;
    stray_ack_request = 0;
    strays_sent = 0;
    reset_noise = 0;
    stray_period = 0;
    for (int i = 0; i < 8; i++) begin
      read_stage[i] = '0;
      read_staged[i] = 0;
    end
    sb_valid_next = 0;
    sb_random = 0;
    sb_percent = 2;
    for (int i = 0; i < 16; i++) begin
      sb_line_next[i] = 0;
      sb_quiet[i] = 1;
      entry_rise_cycle[i] = 0;
      sb_drain_cycle[i] = 0;
    end
    measuring = 0;
    measure_stores = 0;
    measure_first = -1;
    measure_last = -1;
    measure_lines = 0;
    latency_max = 0;
    writes_total = 0;
    noise = {32{32'h9e3779b9}};
    traffic_defaults();
  endtask

  task automatic finish_test();
    wait_cycles(20);
    $display("summary: %0d descriptors accepted, %0d done, %0d errors, %0d cancelled, %0d TRF writes, %0d line requests, %0d store lines, %0d faults",
             accepted_count, model.completions[0], model.completions[1], model.completions[2], model.writes_checked,
             model.requests_seen, model.stores_seen, model.fault_reports);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0 && writes_total == 0 && test_name != "errors" && test_name != "apb_reset")
      fail("no TRF write seen");
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", model.errors, test_name);
    $finish;
  endtask

  `include "tlsu_tests.svh"

  initial begin
    // assertions wait for the first core reset, since a partition's registered reset starts random until that reset reaches it
    $assertoff;
    init_bench();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    model = new({$urandom, $urandom});
    core = new();
    gen = new({6'd0, 26'($urandom), 16'd0});
    model.regfile.randomize_contents();
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    run_test();
    finish_test();
  end

endmodule
