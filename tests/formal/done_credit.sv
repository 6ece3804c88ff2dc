module miter_harness (
  input logic clk,
  input logic rst_core_n
);

  localparam int Settled = 8;

  // inputs are free and the same in both copies. the reset pin is free after
  // the first two edges, since the top stretches every reset pulse
  logic trigger;

  miter u_miter (
    .in_clk_core   (clk),
    .in_rst_core_n (rst_core_n),
    .trigger       (trigger)
  );

  logic [3:0] cycle = 4'd0;

  always @(posedge clk) begin
    if (cycle != 4'hf) begin
      cycle <= cycle + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (cycle < 4'd2) begin
      assume (!rst_core_n);
    end
  end

  // the credit registers and the reset copies agree once the first reset has acted
  always @* begin
    if (cycle >= 4'(Settled)) begin
      assert (!trigger);
    end
  end

endmodule
