`timescale 1ns/1ps

module tlsu_xcheck_tb;

  logic          clk_core = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          pclk = 1'b0;
  logic          apb_presetn = 1'b0;
  logic          scan_en = 1'b0;
  logic [40:0]   scan_in = '0;
  logic [40:0]   scan_out;

  logic          core_desc_valid = 1'b0;
  logic          core_desc_ready;
  logic [1:0]    core_desc_op = '0;
  logic [47:0]   core_desc_base = '0;
  logic [31:0]   core_desc_stride = '0;
  logic [4:0]    core_desc_rows = '0;
  logic [6:0]    core_desc_bytes = '0;
  logic [1:0]    core_desc_esize = '0;
  logic [2:0]    core_desc_treg = '0;
  logic [5:0]    core_desc_tag = '0;
  logic          core_done_valid;
  logic [5:0]    core_done_tag;
  logic [1:0]    core_done_status;
  logic          core_fault_valid;
  logic [5:0]    core_fault_tag;
  logic [3:0]    core_fault_row;
  logic          core_fault_store;
  logic          core_replay_valid = 1'b0;
  logic          core_replay_ready;
  logic          core_replay_cancel = 1'b0;

  logic [15:0]   sb_valid = '0;
  logic [671:0]  sb_line = '0;

  logic [1:0]    l1d_req_valid;
  logic [1:0]    l1d_req_ready = '0;
  logic [83:0]   l1d_req_line;
  logic [17:0]   l1d_req_tag;
  logic [1:0]    l1d_ret_valid = '0;
  logic [17:0]   l1d_ret_tag = '0;
  logic [1:0]    l1d_ret_fault = '0;
  logic [1023:0] l1d_ret_data = '0;

  logic [1:0]    l1d_st_valid;
  logic [1:0]    l1d_st_ready = '0;
  logic [83:0]   l1d_st_line;
  logic [17:0]   l1d_st_tag;
  logic [127:0]  l1d_st_be;
  logic [1023:0] l1d_st_data;
  logic [1:0]    l1d_st_ack_valid = '0;
  logic [17:0]   l1d_st_ack_tag = '0;
  logic [1:0]    l1d_st_ack_fault = '0;

  logic [1:0]    trf_wr_valid;
  logic [5:0]    trf_wr_treg;
  logic [1:0]    trf_wr_col;
  logic [7:0]    trf_wr_index;
  logic [3:0]    trf_wr_esize;
  logic [127:0]  trf_wr_mask;
  logic [1023:0] trf_wr_data;

  logic [7:0]    trf_rd_valid;
  logic [23:0]   trf_rd_treg;
  logic [31:0]   trf_rd_row;
  logic [15:0]   trf_rd_slice;
  logic [1023:0] trf_rd_data = {64{16'h5a3c}};

  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  tlsu dut (.*);

  // clocks
  always #0.4545 clk_core = ~clk_core;
  always #5 pclk = ~pclk;

  // control outputs, checked every core cycle once both resets have been applied
  wire [60:0] control = {core_desc_ready, core_done_valid, core_fault_valid, core_replay_ready,
                         l1d_req_valid, l1d_st_valid, trf_wr_valid, trf_rd_valid,
                         apb_pready, apb_pslverr, scan_out};

  bit checking;
  int cycles;
  int unknown;

  always @(negedge clk_core) begin
    if (checking) begin
      cycles++;
      if ($isunknown(control)) begin
        unknown++;
        if (unknown <= 5) begin
          $error("unknown control output at %t: ready %b done %b fault %b replay %b req %b st %b wr %b rd %b pready %b pslverr %b scan_out %b",
                 $realtime, core_desc_ready, core_done_valid, core_fault_valid, core_replay_ready,
                 l1d_req_valid, l1d_st_valid, trf_wr_valid, trf_rd_valid, apb_pready, apb_pslverr, scan_out);
        end
      end
    end
  end

  // l1d: every request accepted, its line returned four cycles later on its lane;
  // every store line accepted and acknowledged five cycles later
  int lines_returned;
  int stores_acknowledged;
  logic [8:0] return_tag [2][$];
  int return_due [2][$];
  logic [8:0] store_tag [2][$];
  int store_due [2][$];
  int now;

  always @(posedge clk_core) begin
    now++;
    for (int lane = 0; lane < 2; lane++) begin
      if (l1d_req_valid[lane] === 1'b1 && l1d_req_ready[lane]) begin
        return_tag[lane].push_back(l1d_req_tag[9*lane +: 9]);
        return_due[lane].push_back(now + 4);
      end
      if (l1d_st_valid[lane] === 1'b1 && l1d_st_ready[lane]) begin
        store_tag[lane].push_back(l1d_st_tag[9*lane +: 9]);
        store_due[lane].push_back(now + 5);
      end
    end
  end

  always @(negedge clk_core) begin
    for (int lane = 0; lane < 2; lane++) begin
      l1d_ret_valid[lane] = 1'b0;
      if (return_due[lane].size() != 0 && return_due[lane][0] <= now) begin
        l1d_ret_valid[lane] = 1'b1;
        l1d_ret_tag[9*lane +: 9] = return_tag[lane].pop_front();
        l1d_ret_data[512*lane +: 512] = {8{now, 32'(lane)}};
        void'(return_due[lane].pop_front());
        lines_returned++;
      end
      l1d_st_ack_valid[lane] = 1'b0;
      if (store_due[lane].size() != 0 && store_due[lane][0] <= now) begin
        l1d_st_ack_valid[lane] = 1'b1;
        l1d_st_ack_tag[9*lane +: 9] = store_tag[lane].pop_front();
        void'(store_due[lane].pop_front());
        stores_acknowledged++;
      end
    end
  end

  // one apb transfer, with the unknown input of the failing case on request
  task automatic apb_transfer(bit write, bit [11:0] address, bit [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      #1;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic descriptor(bit [1:0] op, bit [47:0] base, bit [4:0] rows, bit [5:0] tag);
    @(negedge clk_core);
    core_desc_valid = 1'b1;
    core_desc_op = op;
    core_desc_base = base;
    core_desc_stride = 32'd64;
    core_desc_rows = rows;
    core_desc_bytes = 7'd64;
    core_desc_esize = 2'd0;
    core_desc_treg = 3'd1;
    core_desc_tag = tag;
    while (core_desc_ready !== 1'b1) begin
      @(negedge clk_core);
    end
    @(negedge clk_core);
    core_desc_valid = 1'b0;
  endtask

  int dones;

  initial begin
    #20us;
    $display("XCHECK FAIL");
    $fatal(1, "no end after 20 us, a transfer was never taken");
  end

  always @(posedge clk_core) begin
    if (core_done_valid === 1'b1) begin
      dones++;
    end
  end

  initial begin
    bit unknown_input;
    unknown_input = $test$plusargs("unknown_input");
    $timeformat(-9, 3, " ns", 0);

    // resets
    repeat (16) @(negedge clk_core);
    repeat (2) @(negedge pclk);
    rst_core_n = 1'b1;
    apb_presetn = 1'b1;
    checking = 1'b1;

    // idle through the reset stretch and drain
    repeat (150) @(negedge clk_core);

    // a little traffic: enable, two load rows, one store row, a status read
    l1d_req_ready = 2'b11;
    l1d_st_ready = 2'b11;
    apb_transfer(1'b1, 12'h000, 32'd1);
    if (unknown_input) begin
      @(negedge clk_core);
      core_desc_valid = 1'bx;
      @(negedge clk_core);
    end
    descriptor(2'd0, 48'h1000, 5'd2, 6'd5);
    descriptor(2'd1, 48'h2000, 5'd1, 6'd6);
    repeat (100) @(negedge clk_core);
    apb_transfer(1'b0, 12'h004, 32'd0);
    repeat (50) @(negedge clk_core);

    $display("xcheck: %0d cycles checked, %0d with an unknown control output; %0d lines returned, %0d stores acknowledged, %0d completions",
             cycles, unknown, lines_returned, stores_acknowledged, dones);
    if (unknown != 0) begin
      $display("XCHECK FAIL");
      $fatal(1, "unknown control outputs after reset");
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
