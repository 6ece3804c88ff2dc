module tlsu_byte_align (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         first_enable,
  input  logic         second_enable,
  input  logic [511:0] in_data,
  input  logic [5:0]   in_rotate,
  output logic [511:0] out_data
);

  // byte j of the result is byte (j + in_rotate) mod 64 of the input

  logic [511:0] step32;
  logic [511:0] step16;
  logic [511:0] step8;

  assign step32 = in_rotate[5] ? {in_data[255:0], in_data[511:256]} : in_data;
  assign step16 = in_rotate[4] ? {step32[127:0], step32[511:128]} : step32;
  assign step8 = in_rotate[3] ? {step16[63:0], step16[511:64]} : step16;

  logic         first_clk;
  logic [511:0] first_data;
  logic [2:0]   first_rotate;

  tlsu_clock_gate u_first_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (first_enable),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= step8;
    first_rotate <= in_rotate[2:0];
  end

  logic [511:0] step4;
  logic [511:0] step2;
  logic [511:0] step1;

  assign step4 = first_rotate[2] ? {first_data[31:0], first_data[511:32]} : first_data;
  assign step2 = first_rotate[1] ? {step4[15:0], step4[511:16]} : step4;
  assign step1 = first_rotate[0] ? {step2[7:0], step2[511:8]} : step2;

  logic second_clk;

  tlsu_clock_gate u_second_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (second_enable),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    out_data <= step1;
  end

endmodule
