module tlsu_store_align (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         cmd_valid,
  input  logic [5:0]   cmd_offset,
  input  logic [6:0]   cmd_bytes,

  input  logic         trf_valid,
  input  logic [127:0] trf_data,

  output logic [3:0]   buffer_write,
  output logic [127:0] buffer_slice,
  input  logic [511:0] buffer_data,
  output logic         busy,

  output logic         st_valid,
  output logic [127:0] st_data,
  output logic [15:0]  st_be,
  output logic [1:0]   st_slice,
  output logic         st_half,
  output logic         st_last
);

  // row queue

  logic [5:0] queue_offset [2];
  logic [6:0] queue_end [2];
  logic [2:0] queue_arrived [2];
  logic       push_slot;
  logic       emit_slot;
  logic [1:0] occupancy;

  // slices are counted at the port, and each row takes the next four
  logic [1:0] port_index;
  logic       port_slot;

  // input register

  logic         slice_valid;
  logic [1:0]   slice_index;
  logic         slice_slot;
  logic [127:0] slice_data;
  logic         slice_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_index <= 2'd0;
      port_slot <= 1'b0;
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= trf_valid;
      if (trf_valid) begin
        port_index <= port_index + 2'd1;
        if (port_index == 2'd3) begin
          port_slot <= ~port_slot;
        end
      end
    end
  end

  tlsu_clock_gate u_slice_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (trf_valid),
    .scan_en   (scan_en),
    .gated_clk (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slice_index <= port_index;
    slice_slot <= port_slot;
    slice_data <= trf_data;
  end

  // each slice enters the row buffer rotated by offset[3:0] of its row, which
  // leaves only a slice select and a byte merge between the buffer and st_data
  logic [3:0]   slice_shift;
  logic [255:0] slice_doubled;
  logic [127:0] slice_rotated;

  assign slice_shift = queue_offset[slice_slot][3:0];
  assign slice_doubled = {slice_data, slice_data};
  assign slice_rotated = slice_doubled[255 - 8*slice_shift -: 128];

  for (genvar slice = 0; slice < 4; slice++) begin : g_write
    assign buffer_write[slice] = slice_valid & (slice_index == 2'(slice));
  end

  assign buffer_slice = slice_rotated;

  // slices leave in order, line A first and then line B when the row needs it

  logic [2:0] emit_position;
  logic       emit_half;
  logic [1:0] emit_slice;
  logic [5:0] emit_offset;
  logic [6:0] emit_end;
  logic       emit_two;
  logic [2:0] head_arrived;
  logic       slice_of_head;
  logic       emit_ready;
  logic       emit;
  logic       emit_last;

  assign emit_half = emit_position[2];
  assign emit_slice = emit_position[1:0];
  assign emit_offset = queue_offset[emit_slot];
  assign emit_end = queue_end[emit_slot];
  assign emit_two = emit_end > 7'd64;
  assign head_arrived = queue_arrived[emit_slot];
  assign slice_of_head = slice_valid & (slice_slot == emit_slot);

  // a slice of line A needs TRF slices up to its own index, line B all four
  always_comb begin
    if (emit_half) begin
      emit_ready = head_arrived == 3'd4;
    end else begin
      emit_ready = (head_arrived > {1'b0, emit_slice}) | (slice_of_head & (slice_index == emit_slice));
    end
  end

  assign emit = (occupancy != 2'd0) & emit_ready;
  assign emit_last = emit & (emit_position == {emit_two, 2'b11});

  logic push;

  assign push = cmd_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      push_slot <= 1'b0;
      emit_slot <= 1'b0;
      occupancy <= 2'd0;
      emit_position <= 3'd0;
    end else begin
      if (push) begin
        push_slot <= ~push_slot;
      end
      if (emit_last) begin
        emit_slot <= ~emit_slot;
        emit_position <= 3'd0;
      end else if (emit) begin
        emit_position <= emit_position + 3'd1;
      end
      occupancy <= occupancy + 2'(push) - 2'(emit_last);
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_queue
    logic slot_push;

    assign slot_push = push & (push_slot == 1'(slot));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        queue_arrived[slot] <= 3'd0;
      end else if (slot_push) begin
        queue_arrived[slot] <= 3'd0;
      end else if (slice_valid & (slice_slot == 1'(slot))) begin
        queue_arrived[slot] <= queue_arrived[slot] + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (slot_push) begin
        queue_offset[slot] <= cmd_offset;
        queue_end[slot] <= {1'b0, cmd_offset} + cmd_bytes;
      end
    end
  end

  // line slice s takes the rotated TRF slice s - offset[5:4] at and above
  // byte offset[3:0] and the one before it below. a slice still in the input
  // register is taken from there, so line A follows the TRF slices without a
  // wait.

  logic [1:0]   high_slot;
  logic [1:0]   low_slot;
  logic [127:0] high_data;
  logic [127:0] low_data;
  logic [15:0]  low_bytes;
  logic [127:0] line_slice;

  assign high_slot = emit_slice - emit_offset[5:4];
  assign low_slot = high_slot - 2'd1;
  assign high_data = (slice_of_head & (slice_index == high_slot)) ? slice_rotated : buffer_data[128*high_slot +: 128];
  assign low_data = buffer_data[128*low_slot +: 128];
  assign low_bytes = ~(16'hffff << emit_offset[3:0]);

  for (genvar position = 0; position < 16; position++) begin : g_merge
    assign line_slice[8*position +: 8] = low_bytes[position] ? low_data[8*position +: 8] : high_data[8*position +: 8];
  end

  // byte enables of bytes offset to offset + bytes - 1 of the line pair

  logic        start_before;
  logic        start_inside;
  logic        end_after;
  logic        end_inside;
  logic [15:0] start_mask;
  logic [15:0] end_mask;
  logic [15:0] byte_enable;

  assign start_before = {1'b0, emit_offset[5:4]} < emit_position;
  assign start_inside = {1'b0, emit_offset[5:4]} == emit_position;
  assign end_after = emit_position < emit_end[6:4];
  assign end_inside = emit_position == emit_end[6:4];
  assign start_mask = {16{start_before}} | ({16{start_inside}} & (16'hffff << emit_offset[3:0]));
  assign end_mask = {16{end_after}} | ({16{end_inside}} & ~(16'hffff << emit_end[3:0]));
  assign byte_enable = start_mask & end_mask;

  // output register

  logic output_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      st_valid <= 1'b0;
    end else begin
      st_valid <= emit;
    end
  end

  tlsu_clock_gate u_output_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (emit),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    st_data <= line_slice;
    st_be <= byte_enable;
    st_slice <= emit_slice;
    st_half <= emit_half;
    st_last <= emit_last;
  end

  assign busy = occupancy != 2'd0;

  // checks

  logic port_row_known;

  assign port_row_known = (occupancy == 2'd2)
                        | ((occupancy == 2'd1) & (port_slot == emit_slot))
                        | (push & (push_slot == port_slot));

  a_queue_room: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !push || (occupancy != 2'd2 || emit_last));
  a_slice_row: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !trf_valid || port_row_known);

endmodule
