module tlsu_trf_read (
  input  logic          clk_core,
  // raw reset pin, read by assertions alone, so that no start state arms them before a reset
  input  logic          pin_rst_n,
  input  logic          rst_core_n,
  input  logic          port_rst_n,
  input  logic          port_open,
  input  logic          scan_en,
  input  logic [7:0]    trd_start,
  input  logic [23:0]   trd_treg,
  input  logic [31:0]   trd_row,
  output logic [7:0]    trf_rd_valid,
  output logic [23:0]   trf_rd_treg,
  output logic [31:0]   trf_rd_row,
  output logic [15:0]   trf_rd_slice,
  input  logic [1023:0] trf_rd_data,
  output logic [7:0]    trf_valid,
  output logic [1023:0] trf_data
);

  for (genvar p = 0; p < 8; p++) begin : g_part
    logic         valid;
    logic         valid_shown;
    logic [2:0]   treg;
    logic [3:0]   row;
    logic [1:0]   slice;
    logic         sampled;
    logic         returning;
    logic         arrived;
    logic         slice_clk;
    logic [127:0] data;

    // slice requests; the port shows the valid only while the ports are
    // open, which port_open marks from the edge that samples the core reset
    // low
    assign valid_shown = valid && port_open;

    always_ff @(posedge clk_core) begin
      if (!port_open) begin
        valid <= 1'b0;
      end else begin
        valid <= trd_start[p] || (valid_shown && slice != 2'd3);
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        treg <= '0;
        row <= '0;
        slice <= '0;
      end else if (trd_start[p]) begin
        treg <= trd_treg[3*p +: 3];
        row <= trd_row[4*p +: 4];
        slice <= 2'd0;
      end else if (valid_shown && slice != 2'd3) begin
        slice <= slice + 2'd1;
      end
    end

    // data arrives two edges after the request is sampled, and is ignored
    // when it arrives in a core reset
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        sampled <= 1'b0;
        returning <= 1'b0;
      end else begin
        sampled <= valid_shown;
        returning <= sampled;
      end
    end

    always_ff @(posedge clk_core) begin
      if (!port_rst_n) begin
        arrived <= 1'b0;
      end else begin
        arrived <= returning;
      end
    end

    tlsu_clock_gate u_slice_gate (
      .clk       (clk_core),
      .reset_n   (rst_core_n),
      .enable    (returning),
      .scan_en   (scan_en),
      .gated_clk (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      data <= trf_rd_data[128*p +: 128];
    end

    assign trf_rd_valid[p] = valid_shown;
    assign trf_rd_treg[3*p +: 3] = treg;
    assign trf_rd_row[4*p +: 4] = row;
    assign trf_rd_slice[2*p +: 2] = slice;
    assign trf_valid[p] = arrived;
    assign trf_data[128*p +: 128] = data;

    // a row may start only as the previous one sends its last slice
    start_spacing: assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1 || pin_rst_n !== 1'b1) !trd_start[p] || !valid_shown || slice == 2'd3);
  end

endmodule
