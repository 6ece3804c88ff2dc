module miter_harness;

  localparam int MinReset = 2;
  localparam int Entries = 32;

  (* gclk *) logic global_clock;

  logic clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= !clk;
  end

  // free inputs, each the same in both copies
  logic reset_n;

  // outputs of both copies
  logic         gold_ret_stray, gate_ret_stray;
  logic [511:0] gold_buffer_data, gate_buffer_data;
  logic         gold_buffer_load, gate_buffer_load;
  logic [511:0] gold_row_data, gate_row_data;
  logic [5:0]   gold_row_rotate, gate_row_rotate;
  logic         gold_coarse_enable, gate_coarse_enable;
  logic         gold_fine_enable, gate_fine_enable;
  logic         gold_select_enable, gate_select_enable;
  logic [2:0]   gold_select_treg, gate_select_treg;
  logic         gold_select_transpose, gate_select_transpose;
  logic [3:0]   gold_select_index, gate_select_index;
  logic [1:0]   gold_select_esize, gate_select_esize;
  logic [6:0]   gold_select_count, gate_select_count;
  logic         gold_done_valid, gate_done_valid;
  logic [5:0]   gold_done_entry, gate_done_entry;
  logic [3:0]   gold_done_tile, gate_done_tile;
  logic [3:0]   gold_done_row, gate_done_row;
  logic         gold_done_fault, gate_done_fault;

  // entry state, the line register and the array's inputs
  logic [63:0]   gold_awaiting_a, gate_awaiting_a;
  logic [63:0]   gold_awaiting_b, gate_awaiting_b;
  logic [63:0]   gold_entry_fault, gate_entry_fault;
  logic [1727:0] gold_entry_fields, gate_entry_fields;
  logic          gold_line_valid, gate_line_valid;
  logic [6:0]    gold_line_slot, gate_line_slot;
  logic          gold_line_fault, gate_line_fault;
  logic [511:0]  gold_line_data, gate_line_data;
  logic          gold_array_read, gate_array_read;
  logic [6:0]    gold_array_read_address, gate_array_read_address;
  logic          gold_array_write, gate_array_write;

  miter u_miter (
    .in_clk                    (clk),
    .in_reset_n                (reset_n),
    .gold_ret_stray            (gold_ret_stray),
    .gate_ret_stray            (gate_ret_stray),
    .gold_buffer_data          (gold_buffer_data),
    .gate_buffer_data          (gate_buffer_data),
    .gold_buffer_load          (gold_buffer_load),
    .gate_buffer_load          (gate_buffer_load),
    .gold_row_data             (gold_row_data),
    .gate_row_data             (gate_row_data),
    .gold_row_rotate           (gold_row_rotate),
    .gate_row_rotate           (gate_row_rotate),
    .gold_coarse_enable        (gold_coarse_enable),
    .gate_coarse_enable        (gate_coarse_enable),
    .gold_fine_enable          (gold_fine_enable),
    .gate_fine_enable          (gate_fine_enable),
    .gold_select_enable        (gold_select_enable),
    .gate_select_enable        (gate_select_enable),
    .gold_select_treg          (gold_select_treg),
    .gate_select_treg          (gate_select_treg),
    .gold_select_transpose     (gold_select_transpose),
    .gate_select_transpose     (gate_select_transpose),
    .gold_select_index         (gold_select_index),
    .gate_select_index         (gate_select_index),
    .gold_select_esize         (gold_select_esize),
    .gate_select_esize         (gate_select_esize),
    .gold_select_count         (gold_select_count),
    .gate_select_count         (gate_select_count),
    .gold_done_valid           (gold_done_valid),
    .gate_done_valid           (gate_done_valid),
    .gold_done_entry           (gold_done_entry),
    .gate_done_entry           (gate_done_entry),
    .gold_done_tile            (gold_done_tile),
    .gate_done_tile            (gate_done_tile),
    .gold_done_row             (gold_done_row),
    .gate_done_row             (gate_done_row),
    .gold_done_fault           (gold_done_fault),
    .gate_done_fault           (gate_done_fault),
    .gold_awaiting_a           (gold_awaiting_a),
    .gate_awaiting_a           (gate_awaiting_a),
    .gold_awaiting_b           (gold_awaiting_b),
    .gate_awaiting_b           (gate_awaiting_b),
    .gold_entry_fault          (gold_entry_fault),
    .gate_entry_fault          (gate_entry_fault),
    .gold_entry_fields         (gold_entry_fields),
    .gate_entry_fields         (gate_entry_fields),
    .gold_line_valid           (gold_line_valid),
    .gate_line_valid           (gate_line_valid),
    .gold_line_slot            (gold_line_slot),
    .gate_line_slot            (gate_line_slot),
    .gold_line_fault           (gold_line_fault),
    .gate_line_fault           (gate_line_fault),
    .gold_line_data            (gold_line_data),
    .gate_line_data            (gate_line_data),
    .gold_array_read           (gold_array_read),
    .gate_array_read           (gate_array_read),
    .gold_array_read_address   (gold_array_read_address),
    .gate_array_read_address   (gate_array_read_address),
    .gold_array_write          (gold_array_write),
    .gate_array_write          (gate_array_write)
  );

  // reset rules
  // a reset is held for at least two sampled edges, the first one from the
  // start. the partition registers its reset at the pins and the top holds
  // it low for 48 cycles or more
  logic [3:0] cycle = 4'd0;
  logic [3:0] low_run = 4'd0;

  always @(posedge clk) begin
    if (cycle != 4'hf) begin
      cycle <= cycle + 4'd1;
    end
    if (reset_n) begin
      low_run <= 4'd0;
    end else if (low_run != 4'hf) begin
      low_run <= low_run + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (cycle < 4'(MinReset)) begin
      assume (!reset_n);
    end
    if (reset_n && low_run != 4'd0) begin
      assume (low_run >= 4'(MinReset));
    end
  end

  // the top reads the row fields only with their valid: the done fields with
  // done_valid, the select fields with select_enable and the aligner's input
  // with coarse_enable. the array's inputs agree, so it is cut at its output
  logic settled;

  assign settled = cycle > 4'(MinReset) + 4'd1;

  always @* begin
    if (settled) begin
      assert (gold_ret_stray == gate_ret_stray);
      assert (gold_buffer_data == gate_buffer_data);
      assert (gold_buffer_load == gate_buffer_load);
      assert (gold_coarse_enable == gate_coarse_enable);
      assert (gold_fine_enable == gate_fine_enable);
      assert (gold_select_enable == gate_select_enable);
      assert (gold_done_valid == gate_done_valid);
      assert (gold_done_fault == gate_done_fault);
      assert (!gold_coarse_enable || {gold_row_data, gold_row_rotate} == {gate_row_data, gate_row_rotate});
      assert (!gold_select_enable || {gold_select_treg, gold_select_transpose, gold_select_index, gold_select_esize, gold_select_count}
                                     == {gate_select_treg, gate_select_transpose, gate_select_index, gate_select_esize, gate_select_count});
      assert (!gold_done_valid || {gold_done_entry, gold_done_tile, gold_done_row} == {gate_done_entry, gate_done_tile, gate_done_row});

      assert (gold_awaiting_a == gate_awaiting_a);
      assert (gold_awaiting_b == gate_awaiting_b);
      assert (gold_entry_fault == gate_entry_fault);
      assert ({gold_line_valid, gold_line_slot, gold_line_fault, gold_line_data} == {gate_line_valid, gate_line_slot, gate_line_fault, gate_line_data});
      assert ({gold_array_read, gold_array_read_address, gold_array_write} == {gate_array_read, gate_array_read_address, gate_array_write});
    end
  end

  // an entry's fields agree while it waits for a line. entry 0 sits at the
  // top of the flattened array
  for (genvar entry = 0; entry < Entries; entry++) begin : g_entry
    always @* begin
      if (settled && (gold_awaiting_a[entry] || gold_awaiting_b[entry])) begin
        assert (gold_entry_fields[27 * (63 - entry) +: 27] == gate_entry_fields[27 * (63 - entry) +: 27]);
      end
    end
  end

endmodule
