`timescale 1ps/1ps

module tb_ret_router;

  logic          clk_core = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [1:0]    l1d_ret_valid = '0;
  logic [17:0]   l1d_ret_tag = '0;
  logic [1:0]    l1d_ret_fault = '0;
  logic [1023:0] l1d_ret_data = '0;
  logic [7:0]    ret_valid;
  logic [13:0]   ret_slot;
  logic [1:0]    ret_fault;
  logic [1023:0] ret_data;

  wire port_rst_n = rst_core_n;

  tlsu_ret_router dut (.*);

  always #455 clk_core = !clk_core;

  int errors = 0;
  int lines = 0;

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int word = 0; word < 16; word++) begin
      line[32*word +: 32] = $urandom;
    end
    return line;
  endfunction

  // what was sampled at the previous edge
  logic [1:0]    sent_valid = '0;
  logic [17:0]   sent_tag;
  logic [1:0]    sent_fault;
  logic [1023:0] sent_data;
  logic          sent_in_reset = 1'b1;

  logic started = 1'b0;

  always @(posedge clk_core) begin
    for (int lane = 0; lane < 2 && started; lane++) begin
      logic [3:0] expected_valid;
      expected_valid = sent_valid[lane] && !sent_in_reset ? 4'b0001 << sent_tag[9*lane+7 +: 2] : 4'b0000;
      if (ret_valid[4*lane +: 4] !== expected_valid) begin
        $error("lane %0d: ret_valid %b, expected %b", lane, ret_valid[4*lane +: 4], expected_valid);
        errors++;
      end
      if (expected_valid != 4'b0000) begin
        lines++;
        if (ret_slot[7*lane +: 7] !== sent_tag[9*lane +: 7] || ret_fault[lane] !== sent_fault[lane] || ret_data[512*lane +: 512] !== sent_data[512*lane +: 512]) begin
          $error("lane %0d: wrong slot, fault or data", lane);
          errors++;
        end
      end
    end
    sent_valid = l1d_ret_valid;
    sent_tag = l1d_ret_tag;
    sent_fault = l1d_ret_fault;
    sent_data = l1d_ret_data;
    sent_in_reset = !rst_core_n;
    started = 1'b1;
  end

  initial begin
    repeat (4) @(posedge clk_core);
    for (int cycle = 0; cycle < 4000; cycle++) begin
      #100;
      rst_core_n = !(cycle >= 2000 && cycle < 2010) && cycle >= 1;
      for (int lane = 0; lane < 2; lane++) begin
        l1d_ret_valid[lane] = $urandom_range(0, 2) != 0;
        l1d_ret_tag[9*lane +: 9] = 9'($urandom);
        l1d_ret_fault[lane] = $urandom_range(0, 7) == 0;
        l1d_ret_data[512*lane +: 512] = random_line();
      end
      @(posedge clk_core);
    end
    $display("tb_ret_router: %0d lines", lines);
    if (errors == 0) begin
      $display("tb_ret_router: PASS");
    end else begin
      $error("tb_ret_router: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
