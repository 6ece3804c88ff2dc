module tlsu_wr_chain (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          port_open,
  input  logic          scan_en,
  input  logic [1:0]    wr_valid,
  input  logic [5:0]    wr_treg,
  input  logic [1:0]    wr_col,
  input  logic [7:0]    wr_index,
  input  logic [3:0]    wr_esize,
  input  logic [13:0]   wr_count,
  input  logic [1023:0] wr_data,
  output logic [1:0]    trf_wr_valid,
  output logic [5:0]    trf_wr_treg,
  output logic [1:0]    trf_wr_col,
  output logic [7:0]    trf_wr_index,
  output logic [3:0]    trf_wr_esize,
  output logic [127:0]  trf_wr_mask,
  output logic [1023:0] trf_wr_data
);

  localparam int WIDTH = 3 + 1 + 4 + 2 + 7 + 512;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [2:0]       treg;
    logic             column;
    logic [3:0]       index;
    logic [1:0]       esize;
    logic [6:0]       count;
    logic [511:0]     data;
    logic [63:0]      mask;
    logic [8:0]       write_clk;
    logic             valid;
    logic [2:0]       write_treg;
    logic             write_column;
    logic [3:0]       write_index;
    logic [1:0]       write_esize;
    logic [63:0]      write_mask;
    logic [511:0]     write_data;

    // chain register
    // The chain is low between writes, so this register takes it in every
    // cycle and needs no clock gate. It is the ninth cycle of the return
    // latency, and keeps the chain's wires and the byte mask in cycles of
    // their own.
    logic             chain_valid_q;
    logic [WIDTH-1:0] chain_q;

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        chain_valid_q <= 1'b0;
      end else begin
        chain_valid_q <= wr_valid[lane];
      end
    end

    always_ff @(posedge clk_core) begin
      chain_q <= {wr_treg[3*lane +: 3], wr_col[lane], wr_index[4*lane +: 4], wr_esize[2*lane +: 2], wr_count[7*lane +: 7],
                  wr_data[512*lane +: 512]};
    end

    assign {treg, column, index, esize, count, data} = chain_q;

    // byte mask, each bit taken from the thermometer code of the count at
    // its own byte's place in the row, so a partial last element of a column
    // keeps only the bytes below the count
    logic [63:0] below_count;
    logic        row_write;
    logic        byte_column;
    logic        half_column;
    logic        word_column;

    for (genvar k = 0; k < 64; k++) begin : g_thermometer
      assign below_count[k] = 7'(k) < count;
    end

    assign row_write = !column;
    assign byte_column = column && esize == 2'd0;
    assign half_column = column && esize == 2'd1;
    assign word_column = column && esize[1];

    for (genvar j = 0; j < 64; j++) begin : g_mask
      localparam int ELEMENT = j / 4;
      localparam int OFFSET = j % 4;

      logic byte_element;
      logic half_element;

      if (OFFSET == 0) begin : g_byte
        assign byte_element = byte_column && below_count[ELEMENT];
      end else begin : g_no_byte
        assign byte_element = 1'b0;
      end

      if (OFFSET < 2) begin : g_half
        assign half_element = half_column && below_count[2*ELEMENT+OFFSET];
      end else begin : g_no_half
        assign half_element = 1'b0;
      end

      // a word's bytes lie at the same places as a row's
      assign mask[j] = ((row_write || word_column) && below_count[j]) || byte_element || half_element;
    end

    // trf_wr port register; the port shows it only while the ports are open,
    // which port_open marks from the edge that samples the core reset low
    always_ff @(posedge clk_core) begin
      if (!port_open) begin
        valid <= 1'b0;
      end else begin
        valid <= chain_valid_q;
      end
    end

    // one gate for each group of about 64 registers, so that each gate drives
    // one leaf of the clock tree: the fields and mask, and eight slices of the
    // data
    for (genvar g = 0; g < 9; g++) begin : g_write_gate
      (* keep *) tlsu_clock_gate u_write_gate (
        .clk       (clk_core),
        .reset_n   (rst_core_n),
        .enable    (chain_valid_q),
        .scan_en   (scan_en),
        .gated_clk (write_clk[g])
      );
    end

    always_ff @(posedge write_clk[0]) begin
      if (!rst_core_n) begin
        write_treg <= '0;
        write_column <= 1'b0;
        write_index <= '0;
        write_esize <= '0;
        write_mask <= '0;
      end else begin
        write_treg <= treg;
        write_column <= column;
        write_index <= index;
        write_esize <= esize;
        write_mask <= mask;
      end
    end

    for (genvar g = 0; g < 8; g++) begin : g_data
      logic [63:0] slice_q;

      always_ff @(posedge write_clk[g + 1]) begin
        slice_q <= data[64*g +: 64];
      end

      assign write_data[64*g +: 64] = slice_q;
    end

    assign trf_wr_valid[lane] = valid && port_open;
    assign trf_wr_treg[3*lane +: 3] = write_treg;
    assign trf_wr_col[lane] = write_column;
    assign trf_wr_index[4*lane +: 4] = write_index;
    assign trf_wr_esize[2*lane +: 2] = write_esize;
    assign trf_wr_mask[64*lane +: 64] = write_mask;
    assign trf_wr_data[512*lane +: 512] = write_data;
  end

endmodule
