module tlsu_clock_gate (
  input  logic clk,
  input  logic reset_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic cell_enable;

  // open during reset so that every register behind the gate takes its reset
  assign cell_enable = enable | ~reset_n;

  ICGx1_ASAP7_75t_R u_cell (
    .ENA  (cell_enable),
    .SE   (scan_en),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
