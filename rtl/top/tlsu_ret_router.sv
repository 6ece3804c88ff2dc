module tlsu_ret_router (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          port_rst_n,
  input  logic          scan_en,
  input  logic [1:0]    l1d_ret_valid,
  input  logic [17:0]   l1d_ret_tag,
  input  logic [1:0]    l1d_ret_fault,
  input  logic [1023:0] l1d_ret_data,
  output logic [7:0]    ret_valid,
  output logic [13:0]   ret_slot,
  output logic [1:0]    ret_fault,
  output logic [1023:0] ret_data
);

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [1:0]   column;
    logic [3:0]   valid;
    logic [8:0]   line_clk;
    logic [6:0]   slot;
    logic         fault;
    logic [511:0] data;

    // tag is {column, entry, half}
    assign column = l1d_ret_tag[9*lane+7 +: 2];

    // returns that arrive in a core reset are ignored
    always_ff @(posedge clk_core) begin
      if (!port_rst_n) begin
        valid <= 4'b0000;
      end else if (l1d_ret_valid[lane]) begin
        valid <= 4'b0001 << column;
      end else begin
        valid <= 4'b0000;
      end
    end

    // one gate for each group of about 64 registers, so that each gate drives
    // one leaf of the clock tree: the slot and fault, and eight slices of the
    // data
    for (genvar g = 0; g < 9; g++) begin : g_line_gate
      (* keep *) tlsu_clock_gate u_line_gate (
        .clk       (clk_core),
        .reset_n   (rst_core_n),
        .enable    (l1d_ret_valid[lane]),
        .scan_en   (scan_en),
        .gated_clk (line_clk[g])
      );
    end

    always_ff @(posedge line_clk[0]) begin
      if (!rst_core_n) begin
        slot <= '0;
        fault <= 1'b0;
      end else begin
        slot <= l1d_ret_tag[9*lane +: 7];
        fault <= l1d_ret_fault[lane];
      end
    end

    for (genvar g = 0; g < 8; g++) begin : g_data
      logic [63:0] slice_q;

      always_ff @(posedge line_clk[g + 1]) begin
        slice_q <= l1d_ret_data[512*lane + 64*g +: 64];
      end

      assign data[64*g +: 64] = slice_q;
    end

    assign ret_valid[4*lane +: 4] = valid;
    assign ret_slot[7*lane +: 7] = slot;
    assign ret_fault[lane] = fault;
    assign ret_data[512*lane +: 512] = data;
  end

endmodule
