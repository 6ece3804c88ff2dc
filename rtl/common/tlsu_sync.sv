module tlsu_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic second_stage;

  // no reset on the first stage, because a reset gate ahead of it would mix
  // the two domains before the first flop
  always_ff @(posedge clk) begin
    first_stage <= d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_stage <= RESET_VALUE;
    end else begin
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
