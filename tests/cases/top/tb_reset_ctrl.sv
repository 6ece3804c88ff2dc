`timescale 1ps/1ps

module tb_reset_ctrl;

  logic       clk_core = 1'b0;
  logic       rst_core_n = 1'b0;
  logic       ctrl_rst_n;
  logic       west_rst_n;
  logic       east_rst_n;
  logic       apb_rst_n;
  logic [7:0] part_rst_n;
  logic       port_rst_n;
  logic       port_open;
  logic       ready;

  tlsu_reset_ctrl dut (.*);

  always #455 clk_core = !clk_core;

  // a ready register as the ports build it
  always_ff @(posedge clk_core) begin
    if (!port_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= port_open;
    end
  end

  int errors = 0;

  // Edge 0 samples rst_core_n high for the first time. The internal reset
  // holds through edge 48, and a ready register is first high at edge 53.
  task automatic pulse(input int length);
    int edge_count;
    int first_open;
    int last_reset;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (length) @(negedge clk_core);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    edge_count = 0;
    first_open = -1;
    last_reset = -1;
    while (edge_count < 70) begin
      @(negedge clk_core);
      if (!ctrl_rst_n) begin
        last_reset = edge_count;
      end
      if (part_rst_n != {8{ctrl_rst_n}} || west_rst_n != ctrl_rst_n || east_rst_n != ctrl_rst_n || apb_rst_n != ctrl_rst_n) begin
        $error("pulse of %0d: reset copies differ after edge %0d", length, edge_count);
        errors++;
      end
      if (ready && first_open < 0) begin
        first_open = edge_count + 1;
      end
      @(posedge clk_core);
      edge_count++;
    end
    if (last_reset != 47) begin
      $error("pulse of %0d: internal reset last low after edge %0d, expected 47", length, last_reset);
      errors++;
    end
    if (first_open != 53) begin
      $error("pulse of %0d: ready first sampled high at edge %0d, expected 53", length, first_open);
      errors++;
    end
  endtask

  // the port copy drops one edge after the reset is sampled, the rest one later
  task automatic reset_start();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    @(posedge clk_core);
    #1;
    if (port_rst_n !== 1'b0 || ctrl_rst_n !== 1'b1) begin
      $error("after the first low sample: port copy %b, internal %b", port_rst_n, ctrl_rst_n);
      errors++;
    end
    @(posedge clk_core);
    #1;
    if (ctrl_rst_n !== 1'b0) begin
      $error("after the second low sample the internal reset is still high");
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(posedge clk_core);
    pulse(1);
    pulse(2);
    pulse(60);
    repeat (20) @(posedge clk_core);
    reset_start();
    pulse(5);
    if (errors == 0) begin
      $display("tb_reset_ctrl: PASS");
    end else begin
      $error("tb_reset_ctrl: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
