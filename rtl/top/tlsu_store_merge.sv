module tlsu_store_merge (
  input  logic          clk_core,
  // raw reset pin, read by assertions alone, so that no start state arms them before a reset
  input  logic          pin_rst_n,
  input  logic          rst_core_n,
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
  output logic [7:0]    st_room,
  output logic [1:0]    l1d_st_valid,
  input  logic [1:0]    l1d_st_ready,
  output logic [83:0]   l1d_st_line,
  output logic [17:0]   l1d_st_tag,
  output logic [127:0]  l1d_st_be,
  output logic [1023:0] l1d_st_data
);

  logic [7:0]   head_full;
  logic [7:0]   head_half;
  logic [511:0] head_data [8];
  logic [63:0]  head_be [8];
  logic [41:0]  row_line [8];
  logic [3:0]   row_tile [8];
  logic [3:0]   row_number [8];
  logic [7:0]   take;

  // line assembly per partition
  for (genvar p = 0; p < 8; p++) begin : g_part
    localparam int LANE = p / 4;
    localparam int COLUMN = p % 4;

    logic         push;
    logic [1:0]   push_lines;
    logic [1:0]   pending;
    logic [1:0]   pending_next;
    logic         room;
    logic         row_two;
    logic [41:0]  line;
    logic [3:0]   tile;
    logic [3:0]   row;
    logic [1:0]   slice;
    logic         slice_last;
    logic [511:0] fill_data;
    logic [63:0]  fill_be;
    logic         fill_full;
    logic         fill_half;
    logic         move;
    logic         head_clk;
    logic         full;
    logic         half;
    logic [511:0] data_inverted;
    logic [63:0]  be_inverted;

    assign push = stq_push[LANE] && stq_part[2*LANE +: 2] == 2'(COLUMN);
    assign push_lines = stq_two[LANE] ? 2'd2 : 2'd1;
    assign slice = st_slice[2*p +: 2];
    assign slice_last = st_valid[p] && slice == 2'd3;
    assign move = fill_full && !full;

    // row information, one row at a time
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        row_two <= 1'b0;
        line <= '0;
        tile <= '0;
        row <= '0;
      end else if (push) begin
        row_two <= stq_two[LANE];
        line <= stq_line[42*LANE +: 42];
        tile <= stq_tile[4*LANE +: 4];
        row <= stq_row[4*LANE +: 4];
      end
    end

    // lines counted from the push until they leave for the output register
    assign pending_next = pending + (push ? push_lines : 2'd0) - (take[p] ? 2'd1 : 2'd0);

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        pending <= 2'd0;
        room <= 1'b0;
      end else begin
        pending <= pending_next;
        room <= pending_next == 2'd0;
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

      assign fill_data[128*s +: 128] = slice_data;
      assign fill_be[16*s +: 16] = slice_be;
    end

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        fill_full <= 1'b0;
        fill_half <= 1'b0;
      end else if (slice_last) begin
        fill_full <= 1'b1;
        fill_half <= st_half[p];
      end else if (move) begin
        fill_full <= 1'b0;
      end
    end

    // head register, offered to the lane
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        full <= 1'b0;
        half <= 1'b0;
      end else if (move) begin
        full <= 1'b1;
        half <= fill_half;
      end else if (take[p]) begin
        full <= 1'b0;
      end
    end

    tlsu_clock_gate u_head_gate (
      .clk       (clk_core),
      .reset_n   (rst_core_n),
      .enable    (move),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    // held inverted, because the kit's flops have only an inverted output and
    // a true copy of the fill register would need an inverter on every bit
    always_ff @(posedge head_clk) begin
      data_inverted <= ~fill_data;
      be_inverted <= ~fill_be;
    end

    assign st_room[p] = room;
    assign head_full[p] = full;
    assign head_half[p] = half;
    assign head_data[p] = ~data_inverted;
    assign head_be[p] = ~be_inverted;
    assign row_line[p] = line;
    assign row_tile[p] = tile;
    assign row_number[p] = row;

    room_kept: assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1 || pin_rst_n !== 1'b1) !push || room);
    fill_free: assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1 || pin_rst_n !== 1'b1) !st_valid[p] || (pending != 2'd0 && (!fill_full || move)));
    last_slice: assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1 || pin_rst_n !== 1'b1) !st_valid[p] || st_last[p] == (slice == 2'd3 && (st_half[p] || !row_two)));
  end

  // round robin issue per lane
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [3:0]   ready_lines;
    logic [1:0]   last_grant;
    logic [1:0]   candidate;
    logic [3:0]   grant;
    logic [1:0]   grant_column;
    logic         issue;
    logic [41:0]  selected_line;
    logic [3:0]   selected_tile;
    logic [3:0]   selected_row;
    logic         selected_half;
    logic [63:0]  selected_be;
    logic [511:0] selected_data;
    logic [41:0]  next_line;
    logic [8:0]   next_tag;
    logic         skid_valid;
    logic         skid_clk;
    logic [41:0]  skid_line;
    logic [8:0]   skid_tag;
    logic [63:0]  skid_be;
    logic [511:0] skid_data;
    logic         out_take;
    logic         valid;
    logic         line_clk;
    logic [41:0]  line;
    logic [8:0]   tag;
    logic [63:0]  be;
    logic [511:0] data;

    assign ready_lines = head_full[4*lane +: 4];

    // the nearest candidate after the last grant is written last and wins
    always_comb begin
      grant = 4'b0000;
      for (int step = 4; step >= 1; step--) begin
        candidate = last_grant + 2'(step);
        if (ready_lines[candidate]) begin
          grant = 4'b0001 << candidate;
        end
      end
    end

    assign grant_column = {grant[2] | grant[3], grant[1] | grant[3]};

    always_comb begin
      selected_line = '0;
      selected_tile = '0;
      selected_row = '0;
      selected_half = 1'b0;
      selected_be = '0;
      selected_data = '0;
      for (int c = 0; c < 4; c++) begin
        selected_line = selected_line | (row_line[4*lane+c] & {42{grant[c]}});
        selected_tile = selected_tile | (row_tile[4*lane+c] & {4{grant[c]}});
        selected_row = selected_row | (row_number[4*lane+c] & {4{grant[c]}});
        selected_half = selected_half | (head_half[4*lane+c] & grant[c]);
        selected_be = selected_be | (head_be[4*lane+c] & {64{grant[c]}});
        selected_data = selected_data | (head_data[4*lane+c] & {512{grant[c]}});
      end
    end

    // a head leaves while the skid register is empty
    assign issue = !skid_valid && |ready_lines;
    assign take[4*lane +: 4] = grant & {4{!skid_valid}};
    assign next_line = selected_line + 42'(selected_half);
    assign next_tag = {selected_tile, selected_row, selected_half};

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        last_grant <= 2'd3;
      end else if (issue) begin
        last_grant <= grant_column;
      end
    end

    // skid register, loaded with every line that leaves
    tlsu_clock_gate u_skid_gate (
      .clk       (clk_core),
      .reset_n   (rst_core_n),
      .enable    (issue),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_line <= next_line;
      skid_tag <= next_tag;
      skid_be <= selected_be;
      skid_data <= selected_data;
    end

    // output register, loaded when empty or taken
    // l1d_st_ready comes late from the west edge, so it steers only the output
    // register and the skid valid, and the heads see the registered skid state
    assign out_take = !valid || l1d_st_ready[lane];

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        valid <= 1'b0;
        skid_valid <= 1'b0;
      end else begin
        if (out_take) begin
          valid <= skid_valid || issue;
        end
        skid_valid <= (skid_valid || issue) && !out_take;
      end
    end

    tlsu_clock_gate u_line_gate (
      .clk       (clk_core),
      .reset_n   (rst_core_n),
      .enable    (out_take && (skid_valid || issue)),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (!rst_core_n) begin
        line <= '0;
        tag <= '0;
        be <= '0;
      end else if (skid_valid) begin
        line <= skid_line;
        tag <= skid_tag;
        be <= skid_be;
      end else begin
        line <= next_line;
        tag <= next_tag;
        be <= selected_be;
      end
    end

    always_ff @(posedge line_clk) begin
      data <= skid_valid ? skid_data : selected_data;
    end

    assign l1d_st_valid[lane] = valid;
    assign l1d_st_line[42*lane +: 42] = line;
    assign l1d_st_tag[9*lane +: 9] = tag;
    assign l1d_st_be[64*lane +: 64] = be;
    assign l1d_st_data[512*lane +: 512] = data;

    enables_set: assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1 || pin_rst_n !== 1'b1) !valid || |be);
    skid_behind_output: assert property (@(posedge clk_core) disable iff (rst_core_n !== 1'b1 || pin_rst_n !== 1'b1) !skid_valid || valid);
  end

endmodule
