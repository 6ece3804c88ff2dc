`timescale 1ps/1ps

module tb_order_check;

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic [15:0]  sb_valid = '0;
  logic [671:0] sb_line = '0;
  logic [15:0]  snoop_valid;
  logic         set_load = 1'b0;
  logic [3:0]   set_load_tile = '0;
  logic [15:0]  set_load_value = '0;
  logic         recapture = 1'b0;
  logic [15:0]  recapture_tiles = '0;
  logic [83:0]  check_line = '0;
  logic [7:0]   check_tile = '0;
  logic [31:0]  check_hit;

  wire pin_rst_n = rst_n;
  wire port_rst_n = rst_n;


  tlsu_order_check dut (.*);

  always #455 clk_core = !clk_core;

  int errors = 0;

  function automatic logic [41:0] entry_line(input int entry);
    return 42'h155_5555_0000 + 42'(entry);
  endfunction

  task automatic expect_hits(input int lane, input int tile, input int entry, input logic [15:0] expected);
    @(negedge clk_core);
    check_tile[4*lane +: 4] = 4'(tile);
    check_line[42*lane +: 42] = entry_line(entry);
    #1;
    if (check_hit[16*lane +: 16] != expected) begin
      $error("lane %0d tile %0d line of entry %0d: hits %h, expected %h", lane, tile, entry, check_hit[16*lane +: 16], expected);
      errors++;
    end
  endtask

  task automatic load_set(input int tile, input logic [15:0] value);
    @(negedge clk_core);
    set_load = 1'b1;
    set_load_tile = 4'(tile);
    set_load_value = value;
    @(negedge clk_core);
    set_load = 1'b0;
  endtask

  initial begin
    for (int i = 0; i < 16; i++) begin
      sb_line[42*i +: 42] = entry_line(i);
    end
    // entries 5 and 9 hold the same line as entry 3
    sb_line[42*5 +: 42] = entry_line(3);
    sb_line[42*9 +: 42] = entry_line(3);
    repeat (2) @(posedge clk_core);
    #1;
    rst_n = 1'b1;
    sb_valid = 16'hffff;
    repeat (2) @(posedge clk_core);

    load_set(0, 16'h0228);
    load_set(1, 16'h0020);
    expect_hits(0, 0, 3, 16'h0228);
    expect_hits(1, 1, 3, 16'h0020);
    expect_hits(0, 2, 3, 16'h0000);
    expect_hits(1, 0, 4, 16'h0000);

    // an entry leaves the set when its valid drops and does not come back
    @(negedge clk_core);
    sb_valid = 16'hffdf;
    @(negedge clk_core);
    sb_valid = 16'hffff;
    expect_hits(0, 0, 3, 16'h0208);
    expect_hits(1, 1, 3, 16'h0000);
    repeat (3) @(posedge clk_core);
    expect_hits(0, 0, 3, 16'h0208);

    // a recapture takes the valid entries again for the named tiles only
    @(negedge clk_core);
    recapture = 1'b1;
    recapture_tiles = 4'b0010;
    @(negedge clk_core);
    recapture = 1'b0;
    expect_hits(0, 1, 3, 16'h0228);
    expect_hits(1, 0, 3, 16'h0208);

    // a line held by a store that is leaving is no longer hit
    @(negedge clk_core);
    sb_valid = 16'hfdf7;
    @(posedge clk_core);
    expect_hits(0, 1, 3, 16'h0020);

    if (errors == 0) begin
      $display("tb_order_check: PASS");
    end else begin
      $error("tb_order_check: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
