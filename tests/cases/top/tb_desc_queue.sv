`timescale 1ps/1ps

module tb_desc_queue;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        port_open = 1'b0;
  logic        enable = 1'b1;
  logic        core_desc_valid = 1'b0;
  logic        core_desc_ready;
  logic [1:0]  core_desc_op = '0;
  logic [47:0] core_desc_base = '0;
  logic [31:0] core_desc_stride = '0;
  logic [4:0]  core_desc_rows = '0;
  logic [6:0]  core_desc_bytes = '0;
  logic [1:0]  core_desc_esize = '0;
  logic [2:0]  core_desc_treg = '0;
  logic [5:0]  core_desc_tag = '0;
  logic [15:0] snoop_valid = '0;
  logic        recapture = 1'b0;
  logic        pop = 1'b0;
  logic        head_valid;
  logic        head_error;
  logic [1:0]  head_op;
  logic [47:0] head_base;
  logic [31:0] head_stride;
  logic [4:0]  head_rows;
  logic [6:0]  head_bytes;
  logic [1:0]  head_esize;
  logic [2:0]  head_treg;
  logic [5:0]  head_tag;
  logic [15:0] head_set;
  logic        head_overlap;
  logic        head_ranged;
  logic [41:0] head_first;
  logic [41:0] head_last;
  logic        head_wraps;
  logic [41:0] stay_first;
  logic [41:0] stay_last;
  logic [41:0] after_first;
  logic [41:0] after_last;
  logic        busy;

  wire pin_rst_n = rst_n;


  tlsu_desc_queue dut (.*);

  always #455 clk_core = !clk_core;

  int errors = 0;

  // sb_valid as the order check registers it, one cycle late
  logic [15:0] sb_valid = '0;
  always_ff @(posedge clk_core) begin
    snoop_valid <= sb_valid;
  end

  task automatic offer(input logic [1:0] op, input int rows, input int bytes, input int esize, input int tag);
    @(negedge clk_core);
    core_desc_valid = 1'b1;
    core_desc_op = op;
    core_desc_rows = 5'(rows);
    core_desc_bytes = 7'(bytes);
    core_desc_esize = 2'(esize);
    core_desc_tag = 6'(tag);
    core_desc_base = {42'(tag), 6'd0};
    while (!core_desc_ready) begin
      @(negedge clk_core);
    end
    @(posedge clk_core);
    #1;
    core_desc_valid = 1'b0;
  endtask

  task automatic take_head(input int tag, input logic error, input logic [15:0] set);
    @(negedge clk_core);
    if (!head_valid || head_tag != 6'(tag) || head_error != error || head_set != set || head_base != {42'(tag), 6'd0}) begin
      $error("head: valid %b tag %0d error %b set %h, expected tag %0d error %b set %h",
             head_valid, head_tag, head_error, head_set, tag, error, set);
      errors++;
    end
    pop = 1'b1;
    @(posedge clk_core);
    #1;
    pop = 1'b0;
  endtask

  // the overlap flag is formed in the cycle after the write
  task automatic take_overlap(input int tag, input logic overlap);
    @(posedge clk_core);
    @(negedge clk_core);
    if (!head_valid || head_tag != 6'(tag) || head_overlap != overlap) begin
      $error("head: valid %b tag %0d overlap %b, expected tag %0d overlap %b",
             head_valid, head_tag, head_overlap, tag, overlap);
      errors++;
    end
    pop = 1'b1;
    @(posedge clk_core);
    #1;
    pop = 1'b0;
  endtask

  initial begin
    repeat (3) @(posedge clk_core);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk_core);
    #1;
    if (core_desc_ready) begin
      $error("ready before the ports open");
      errors++;
    end
    port_open = 1'b1;

    // rule checks, in order of acceptance
    offer(2'd0, 16, 64, 0, 1);
    take_head(1, 1'b0, 16'd0);
    offer(2'd3, 4, 8, 0, 2);
    take_head(2, 1'b1, 16'd0);
    offer(2'd0, 4, 8, 3, 3);
    take_head(3, 1'b1, 16'd0);
    offer(2'd0, 0, 8, 0, 4);
    take_head(4, 1'b1, 16'd0);
    offer(2'd1, 17, 8, 0, 5);
    take_head(5, 1'b1, 16'd0);
    offer(2'd1, 1, 0, 0, 6);
    take_head(6, 1'b1, 16'd0);
    offer(2'd1, 1, 65, 0, 7);
    take_head(7, 1'b1, 16'd0);
    offer(2'd2, 16, 16, 0, 8);
    take_head(8, 1'b0, 16'd0);
    offer(2'd2, 16, 17, 0, 9);
    take_head(9, 1'b1, 16'd0);
    offer(2'd2, 16, 32, 1, 10);
    take_head(10, 1'b0, 16'd0);
    offer(2'd2, 16, 33, 1, 11);
    take_head(11, 1'b1, 16'd0);
    offer(2'd2, 16, 64, 2, 12);
    take_head(12, 1'b0, 16'd0);

    // rows overlap when abs(stride) is below bytes
    core_desc_stride = 32'd63;
    offer(2'd1, 4, 64, 0, 30);
    take_overlap(30, 1'b1);
    core_desc_stride = 32'd64;
    offer(2'd1, 4, 64, 0, 31);
    take_overlap(31, 1'b0);
    core_desc_stride = -32'sd63;
    offer(2'd1, 4, 64, 0, 32);
    take_overlap(32, 1'b1);
    core_desc_stride = -32'sd64;
    offer(2'd1, 4, 64, 0, 33);
    take_overlap(33, 1'b0);
    core_desc_stride = 32'h8000_0000;
    offer(2'd1, 4, 1, 0, 34);
    take_overlap(34, 1'b0);
    core_desc_stride = 32'd0;
    offer(2'd1, 4, 1, 0, 35);
    take_overlap(35, 1'b1);

    // four entries fill the queue and ready falls
    sb_valid = 16'h00f0;
    offer(2'd0, 2, 8, 0, 20);
    sb_valid = 16'h0ff0;
    offer(2'd0, 2, 8, 0, 21);
    offer(2'd0, 2, 8, 0, 22);
    offer(2'd0, 2, 8, 0, 23);
    @(negedge clk_core);
    if (core_desc_ready || !busy) begin
      $error("full queue: ready %b busy %b", core_desc_ready, busy);
      errors++;
    end

    // a set keeps the entries valid at acceptance and loses those that drop
    sb_valid = 16'h0e10;
    repeat (3) @(posedge clk_core);
    take_head(20, 1'b0, 16'h0010);
    take_head(21, 1'b0, 16'h0e10);

    // a recapture takes the sets of every queued entry again
    sb_valid = 16'h0003;
    repeat (2) @(posedge clk_core);
    #1;
    recapture = 1'b1;
    @(posedge clk_core);
    #1;
    recapture = 1'b0;
    take_head(22, 1'b0, 16'h0003);
    take_head(23, 1'b0, 16'h0003);
    @(negedge clk_core);
    if (head_valid || busy) begin
      $error("queue not empty at the end");
      errors++;
    end

    // ready follows ENABLE
    enable = 1'b0;
    repeat (2) @(posedge clk_core);
    #1;
    if (core_desc_ready) begin
      $error("ready with ENABLE low");
      errors++;
    end

    if (errors == 0) begin
      $display("tb_desc_queue: PASS");
    end else begin
      $error("tb_desc_queue: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
