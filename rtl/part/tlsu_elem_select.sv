module tlsu_elem_select (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [2:0]   in_treg,
  input  logic         in_transpose,
  input  logic [3:0]   in_index,
  input  logic [1:0]   in_esize,
  input  logic [6:0]   in_count,
  output logic         wr_valid,
  output logic [2:0]   wr_treg,
  output logic         wr_col,
  output logic [3:0]   wr_index,
  output logic [1:0]   wr_esize,
  output logic [6:0]   wr_count,
  output logic [511:0] wr_data
);

  // a column write moves element i to byte 4i. a row write and a column of
  // 32-bit elements keep every byte in place.
  logic column_byte;
  logic column_half;

  assign column_byte = in_transpose & (in_esize == 2'd0);
  assign column_half = in_transpose & (in_esize == 2'd1);

  logic [511:0] selected;

  for (genvar element = 0; element < 16; element++) begin : g_element
    always_comb begin
      selected[32*element +: 32] = in_data[32*element +: 32];
      if (column_byte) begin
        selected[32*element +: 8] = in_data[8*element +: 8];
      end
      if (column_half) begin
        selected[32*element +: 16] = in_data[16*element +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= in_valid;
    end
  end

  logic output_clk;

  tlsu_clock_gate u_output_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    wr_treg <= in_treg;
    wr_col <= in_transpose;
    wr_index <= in_index;
    wr_esize <= in_esize;
    wr_count <= in_count;
    wr_data <= selected;
  end

endmodule
