module scan_shift_tb;

  `include "scan_chains.svh"

  logic                  clock = 1'b0;
  logic                  scan_en = 1'b1;
  logic [ChainCount-1:0] scan_in = '0;
  logic [ChainCount-1:0] scan_out;

  // both clocks at the 10 ns of shift mode
  always #5 clock = ~clock;

`ifdef SCAN_TOP
  tlsu dut (
    .clk_core   (clock),
    .pclk       (clock),
    .rst_core_n (1'b0),
    .apb_presetn(1'b0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  tlsu_part dut (
    .clk_core  (clock),
    .rst_core_n(1'b0),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  int longest;
  int filled;
  int cycles;

  // 0110 repeated, one cycle apart from chain to chain, then a single 1 among zeros
  function automatic bit pattern(int chain, int cycle);
    if (cycle < filled) begin
      return ((cycle + chain) % 4) inside {1, 2};
    end
    return cycle == filled + 8 + chain;
  endfunction

  initial begin
    int errors [ChainCount];
    int checked [ChainCount];
    int failed;

    longest = 0;
    for (int chain = 0; chain < ChainCount; chain++) begin
      longest = ChainLength[chain] > longest ? ChainLength[chain] : longest;
    end
    filled = longest + 16;
    cycles = 2 * longest + ChainCount + 48;

    // a bit driven at falling edge k is seen at scan_out at falling edge k + length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < ChainCount; chain++) begin
        if (cycle >= ChainLength[chain]) begin
          bit expected;
          expected = pattern(chain, cycle - ChainLength[chain]) ^ ChainInverts[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("chain %0d: cycle %0d shows %b, %b expected", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    failed = 0;
    for (int chain = 0; chain < ChainCount; chain++) begin
      if (errors[chain] != 0) begin
        $display("chain %0d: %0d of %0d bits wrong over %0d flops", chain, errors[chain], checked[chain], ChainLength[chain]);
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL");
      $fatal(1, "%0d of %0d chains failed", failed, ChainCount);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
