module miter_harness;

  localparam int MinReset = 2;

  (* gclk *) logic global_clock;

  logic clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= !clk;
  end

  // free inputs, each the same in both copies
  logic         rst_core_n;
  logic         trigger;
  logic         reset_n;
  logic         write_valid;
  logic [2:0]   write_treg;
  logic         write_col;
  logic [3:0]   write_index;
  logic [1:0]   write_esize;
  logic [6:0]   write_count;
  logic [511:0] write_data;

  miter u_miter (
    .in_clk_core      (clk),
    .in_rst_core_n    (rst_core_n),
    .gold_reset_n     (reset_n),
    .gold_write_valid (write_valid),
    .gold_write_treg  (write_treg),
    .gold_write_col   (write_col),
    .gold_write_index (write_index),
    .gold_write_esize (write_esize),
    .gold_write_count (write_count),
    .gold_write_data  (write_data),
    .trigger          (trigger)
  );

  // reset rules
  // a reset is held for at least two sampled edges, the first one from the
  // start. the top holds every partition copy in reset for 48 cycles or more
  logic [3:0] cycle = 4'd0;
  logic [3:0] low_run = 4'd0;

  always @(posedge clk) begin
    if (cycle != 4'hf) begin
      cycle <= cycle + 4'd1;
    end
    if (rst_core_n) begin
      low_run <= 4'd0;
    end else if (low_run != 4'hf) begin
      low_run <= low_run + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (cycle < 4'(MinReset)) begin
      assume (!rst_core_n);
    end
    if (rst_core_n && low_run != 4'd0) begin
      assume (low_run >= 4'(MinReset));
    end
  end

  // the copies agree once the first reset has acted, the row write register
  // included, and out of reset that register is zero between writes
  always @* begin
    if (cycle > 4'(MinReset) + 4'd1) begin
      assert (!trigger);
    end
    if (cycle > 4'(MinReset) + 4'd1 && reset_n) begin
      assert (write_valid || {write_treg, write_col, write_index, write_esize, write_count, write_data} == '0);
    end
  end

endmodule
