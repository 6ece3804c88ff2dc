module tlsu_store_merge #(
  parameter int StoreLines = 18
) (
  input  logic          clk_core,
  // raw reset pin, read by assertions alone, so that no start state arms them before a reset
  input  logic          pin_rst_n,
  input  logic          rst_core_n,
  input  logic          port_open,
  input  logic          scan_en,
  input  logic [7:0]    st_valid,
  input  logic [1023:0] st_data,
  input  logic [127:0]  st_be,
  input  logic [15:0]   st_slice,
  input  logic [7:0]    st_half,
  input  logic [7:0]    st_last,
  input  logic [1:0]    stq_push,
  input  logic [3:0]    stq_part,
  input  logic [83:0]   stq_line,
  input  logic [1:0]    stq_two,
  input  logic [7:0]    stq_tile,
  input  logic [7:0]    stq_row,
  output logic [1:0]    st_accepted,
  output logic [7:0]    st_accepted_tile,
  output logic [7:0]    st_row_done,
  output logic [1:0]    l1d_st_valid,
  input  logic [1:0]    l1d_st_ready,
  output logic [83:0]   l1d_st_line,
  output logic [17:0]   l1d_st_tag,
  output logic [127:0]  l1d_st_be,
  output logic [1023:0] l1d_st_data
);

  // the output register holds one line and the buffer the rest
  localparam int BufferLines = StoreLines - 1;
  localparam int PointerBits = $clog2(BufferLines);
  // clock gates for each buffer entry and for the output register
  localparam int GateCopies = 10;

  typedef struct packed {
    logic [41:0] line;
    logic [3:0]  tile;
    logic [3:0]  row;
    logic        two;
  } row_t;

  logic [7:0]   fill_done;
  logic [7:0]   fill_half;
  logic [7:0]   fill_last;
  logic [511:0] fill_data [8];
  logic [63:0]  fill_be [8];
  row_t         head_row [8];

  // line assembly per partition
  for (genvar p = 0; p < 8; p++) begin : g_part
    localparam int LANE = p / 4;
    localparam int COLUMN = p % 4;

    logic       push;
    logic       pop;
    logic [1:0] slice;
    row_t       rows [4];
    logic [1:0] write_index;
    logic [1:0] read_index;
    logic [2:0] count;

    assign push = stq_push[LANE] && stq_part[2*LANE +: 2] == 2'(COLUMN);
    assign pop = fill_done[p] && fill_last[p];
    assign slice = st_slice[2*p +: 2];

    // rows sent to the partition, oldest first
    always_ff @(posedge clk_core) begin
      if (push) begin
        rows[write_index].line <= stq_line[42*LANE +: 42];
        rows[write_index].tile <= stq_tile[4*LANE +: 4];
        rows[write_index].row <= stq_row[4*LANE +: 4];
        rows[write_index].two <= stq_two[LANE];
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        write_index <= 2'd0;
        read_index <= 2'd0;
        count <= 3'd0;
      end else begin
        write_index <= write_index + 2'(push);
        read_index <= read_index + 2'(pop);
        count <= count + 3'(push) - 3'(pop);
      end
    end

    assign head_row[p] = rows[read_index];

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        st_row_done[p] <= 1'b0;
      end else begin
        st_row_done[p] <= pop;
      end
    end

    // fill register, one gate per slice
    for (genvar s = 0; s < 4; s++) begin : g_slice
      logic         slice_clk;
      logic [127:0] slice_data;
      logic [15:0]  slice_be;

      tlsu_clock_gate u_slice_gate (
        .clk       (clk_core),
        .reset_n   (rst_core_n),
        .enable    (st_valid[p] && slice == 2'(s)),
        .scan_en   (scan_en),
        .gated_clk (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        slice_data <= st_data[128*p +: 128];
        slice_be <= st_be[16*p +: 16];
      end

      assign fill_data[p][128*s +: 128] = slice_data;
      assign fill_be[p][16*s +: 16] = slice_be;
    end

    // a line is complete for one cycle only, because the partition sends the
    // next line's first slice right behind it
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        fill_done[p] <= 1'b0;
      end else begin
        fill_done[p] <= st_valid[p] && slice == 2'd3;
      end
    end

    always_ff @(posedge clk_core) begin
      if (st_valid[p] && slice == 2'd3) begin
        fill_half[p] <= st_half[p];
        fill_last[p] <= st_last[p];
      end
    end

    row_room: assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1 || pin_rst_n !== 1'b1) !push || count != 3'd4 || pop);
    row_known: assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1 || pin_rst_n !== 1'b1) !st_valid[p] || count != 3'd0);
    last_slice: assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1 || pin_rst_n !== 1'b1)
      !st_valid[p] || st_last[p] == (slice == 2'd3 && (st_half[p] || !head_row[p].two)));
  end

  // line buffer and output register per lane
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [3:0]             done;
    logic                   in_valid;
    logic [41:0]            in_line;
    logic [8:0]             in_tag;
    logic [63:0]            in_be;
    logic [511:0]           in_data;
    row_t                   in_row;
    logic                   in_half;
    logic [41:0]            buffer_line [BufferLines];
    logic [8:0]             buffer_tag [BufferLines];
    logic [63:0]            buffer_be [BufferLines];
    logic [511:0]           buffer_data [BufferLines];
    logic [PointerBits-1:0] write_index;
    logic [PointerBits-1:0] read_index;
    logic [PointerBits:0]   count;
    logic [PointerBits:0]   count_kept;
    logic [PointerBits:0]   count_taken;
    logic                   empty;
    logic                   out_take;
    logic                   out_load;
    logic                   valid;
    logic                   valid_shown;
    logic [GateCopies-1:0]  line_clk;
    logic [41:0]            line;
    logic [8:0]             tag;
    logic [63:0]            be;
    logic [511:0]           data;

    // the address generator spaces the rows so that at most one line of the
    // lane completes a cycle
    assign done = fill_done[4*lane +: 4];
    assign in_valid = |done;

    always_comb begin
      in_row = '0;
      in_half = 1'b0;
      in_be = '0;
      in_data = '0;
      for (int c = 0; c < 4; c++) begin
        in_row = in_row | (head_row[4*lane+c] & {$bits(row_t){done[c]}});
        in_half = in_half | (fill_half[4*lane+c] & done[c]);
        in_be = in_be | (fill_be[4*lane+c] & {64{done[c]}});
        in_data = in_data | (fill_data[4*lane+c] & {512{done[c]}});
      end
    end

    assign in_line = in_row.line + 42'(in_half);
    assign in_tag = {in_row.tile, in_row.row, in_half};

    // every completed line is written to the buffer. when the buffer is
    // empty the output register takes the line at once and the read index
    // moves past it in the same cycle
    for (genvar entry = 0; entry < BufferLines; entry++) begin : g_entry
      logic [41:0]  entry_line;
      logic [8:0]   entry_tag;
      logic [63:0]  entry_be;
      logic [511:0] entry_data;

      logic [GateCopies-1:0] entry_clk;

      // one gate for each group of about 64 registers, so that each gate
      // drives one leaf of the clock tree: the line and tag, the byte
      // enables, and eight slices of the data
      for (genvar g = 0; g < GateCopies; g++) begin : g_gate
        (* keep *) tlsu_clock_gate u_entry_gate (
          .clk       (clk_core),
          .reset_n   (rst_core_n),
          .enable    (in_valid && write_index == PointerBits'(entry)),
          .scan_en   (scan_en),
          .gated_clk (entry_clk[g])
        );
      end

      always_ff @(posedge entry_clk[0]) begin
        entry_line <= in_line;
        entry_tag <= in_tag;
      end

      always_ff @(posedge entry_clk[1]) begin
        entry_be <= in_be;
      end

      for (genvar g = 0; g < 8; g++) begin : g_data
        logic [63:0] slice_q;

        always_ff @(posedge entry_clk[g + 2]) begin
          slice_q <= in_data[64*g +: 64];
        end

        assign entry_data[64*g +: 64] = slice_q;
      end

      assign buffer_line[entry] = entry_line;
      assign buffer_tag[entry] = entry_tag;
      assign buffer_be[entry] = entry_be;
      assign buffer_data[entry] = entry_data;
    end

    // l1d_st_ready comes late from the west edge, so it steers only the
    // output register, the read index and the count. the count is formed for
    // both values of out_load from registers and in_valid, and out_load selects
    // one.
    // the port shows the valid only while the ports are open, which port_open
    // marks from the edge that samples the core reset low
    assign valid_shown = valid && port_open;
    assign empty = count == '0;
    assign out_take = !valid_shown || l1d_st_ready[lane];
    assign out_load = out_take && (!empty || in_valid);
    assign count_kept = count + (PointerBits + 1)'(in_valid);
    assign count_taken = count_kept - (PointerBits + 1)'(1);

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        write_index <= '0;
        read_index <= '0;
        count <= '0;
        valid <= 1'b0;
        st_accepted[lane] <= 1'b0;
        st_accepted_tile[4*lane +: 4] <= 4'd0;
      end else begin
        if (in_valid) begin
          write_index <= (write_index == PointerBits'(BufferLines - 1)) ? '0 : write_index + 1'b1;
        end
        if (out_load) begin
          read_index <= (read_index == PointerBits'(BufferLines - 1)) ? '0 : read_index + 1'b1;
        end
        count <= out_load ? count_taken : count_kept;
        if (!port_open) begin
          valid <= 1'b0;
        end else if (out_take) begin
          valid <= !empty || in_valid;
        end
        st_accepted[lane] <= valid_shown && l1d_st_ready[lane];
        st_accepted_tile[4*lane +: 4] <= tag[8:5];
      end
    end

    for (genvar g = 0; g < GateCopies; g++) begin : g_line_gate
      (* keep *) tlsu_clock_gate u_line_gate (
        .clk       (clk_core),
        .reset_n   (rst_core_n),
        .enable    (out_load),
        .scan_en   (scan_en),
        .gated_clk (line_clk[g])
      );
    end

    always_ff @(posedge line_clk[0]) begin
      if (!rst_core_n) begin
        line <= '0;
        tag <= '0;
      end else if (empty) begin
        line <= in_line;
        tag <= in_tag;
      end else begin
        line <= buffer_line[read_index];
        tag <= buffer_tag[read_index];
      end
    end

    always_ff @(posedge line_clk[1]) begin
      if (!rst_core_n) begin
        be <= '0;
      end else if (empty) begin
        be <= in_be;
      end else begin
        be <= buffer_be[read_index];
      end
    end

    for (genvar g = 0; g < 8; g++) begin : g_data
      logic [63:0] slice_q;

      always_ff @(posedge line_clk[g + 2]) begin
        slice_q <= empty ? in_data[64*g +: 64] : buffer_data[read_index][64*g +: 64];
      end

      assign data[64*g +: 64] = slice_q;
    end

    assign l1d_st_valid[lane] = valid_shown;
    assign l1d_st_line[42*lane +: 42] = line;
    assign l1d_st_tag[9*lane +: 9] = tag;
    assign l1d_st_be[64*lane +: 64] = be;
    assign l1d_st_data[512*lane +: 512] = data;

    one_line_a_cycle: assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1 || pin_rst_n !== 1'b1) $onehot0(done));
    buffer_room: assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1 || pin_rst_n !== 1'b1)
      !in_valid || count != (PointerBits + 1)'(BufferLines) || out_load);
    enables_set: assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1 || pin_rst_n !== 1'b1) !valid || |be);
  end

endmodule
