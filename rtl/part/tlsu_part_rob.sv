module tlsu_part_rob #(
  parameter int ROB_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         ret_valid,
  input  logic [6:0]   ret_slot,
  input  logic         ret_fault,
  input  logic [511:0] ret_data,
  output logic         ret_stray,

  input  logic         cmd_valid,
  input  logic [5:0]   cmd_entry,
  input  logic         cmd_store,
  input  logic         cmd_transpose,
  input  logic [3:0]   cmd_tile,
  input  logic [3:0]   cmd_row,
  input  logic [2:0]   cmd_treg,
  input  logic [1:0]   cmd_esize,
  input  logic [5:0]   cmd_offset,
  input  logic [6:0]   cmd_bytes,

  input  logic [3:0]   buffer_write,
  input  logic [127:0] buffer_slice,
  output logic [511:0] buffer_data,
  output logic         buffer_load,

  output logic [511:0] row_data,
  output logic [5:0]   row_rotate,
  output logic         coarse_enable,
  output logic         fine_enable,
  output logic         select_enable,
  output logic [2:0]   select_treg,
  output logic         select_transpose,
  output logic [3:0]   select_index,
  output logic [1:0]   select_esize,
  output logic [6:0]   select_count,

  output logic         done_valid,
  output logic [5:0]   done_entry,
  output logic [3:0]   done_tile,
  output logic [3:0]   done_row,
  output logic         done_fault
);

  typedef struct packed {
    logic [3:0] tile;
    logic [3:0] row;
    logic [2:0] treg;
    logic [1:0] esize;
    logic       transpose;
    logic [5:0] offset;
    logic [6:0] bytes;
  } command_t;

  typedef struct packed {
    logic [5:0] entry;
    logic [3:0] tile;
    logic [3:0] row;
    logic [2:0] treg;
    logic [1:0] esize;
    logic       transpose;
    logic [6:0] bytes;
  } row_t;

  // input register

  logic         line_valid;
  logic [6:0]   line_slot;
  logic         line_fault;
  logic [511:0] line_data;
  logic         line_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= ret_valid;
    end
  end

  tlsu_clock_gate u_line_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (ret_valid),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_slot <= ret_slot;
    line_fault <= ret_fault;
    line_data <= ret_data;
  end

  // reorder entries

  logic       load_command;
  logic [6:0] command_end;
  logic       command_two;
  command_t   command_fields;

  assign load_command = cmd_valid & ~cmd_store;
  assign command_end = {1'b0, cmd_offset} + cmd_bytes;
  assign command_two = command_end > 7'd64;

  assign command_fields.tile = cmd_tile;
  assign command_fields.row = cmd_row;
  assign command_fields.treg = cmd_treg;
  assign command_fields.esize = cmd_esize;
  assign command_fields.transpose = cmd_transpose;
  assign command_fields.offset = cmd_offset;
  assign command_fields.bytes = cmd_bytes;

  logic [5:0] line_entry;
  logic       line_half;
  logic       line_taken;

  logic [63:0] awaiting_a;
  logic [63:0] awaiting_b;
  logic [63:0] entry_fault;
  command_t    entry_fields [64];

  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    if (entry < ROB_ENTRIES) begin : g_used
      logic     command_hit;
      logic     line_hit;
      logic     wait_a;
      logic     wait_b;
      logic     fault;
      logic     fields_clk;
      command_t fields;

      assign command_hit = load_command & (cmd_entry == 6'(entry));
      assign line_hit = line_taken & (line_entry == 6'(entry));

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          wait_a <= 1'b0;
          wait_b <= 1'b0;
          fault <= 1'b0;
        end else if (command_hit) begin
          wait_a <= 1'b1;
          wait_b <= command_two;
          fault <= 1'b0;
        end else if (line_hit) begin
          if (line_half) begin
            wait_b <= 1'b0;
          end else begin
            wait_a <= 1'b0;
          end
          fault <= fault | line_fault;
        end
      end

      tlsu_clock_gate u_fields_gate (
        .clk       (clk),
        .reset_n   (reset_n),
        .enable    (command_hit),
        .scan_en   (scan_en),
        .gated_clk (fields_clk)
      );

      always_ff @(posedge fields_clk) begin
        fields <= command_fields;
      end

      assign awaiting_a[entry] = wait_a;
      assign awaiting_b[entry] = wait_b;
      assign entry_fault[entry] = fault;
      assign entry_fields[entry] = fields;
    end else begin : g_unused
      assign awaiting_a[entry] = 1'b0;
      assign awaiting_b[entry] = 1'b0;
      assign entry_fault[entry] = 1'b0;
      assign entry_fields[entry] = '0;
    end
  end

  // row sequencer

  logic       line_awaited;
  logic       partner_awaited;
  logic       row_start;
  logic       row_fault;
  logic       row_write;
  command_t   row_fields;
  logic [6:0] row_end;
  logic       row_two;
  row_t       row_info;

  assign line_entry = line_slot[6:1];
  assign line_half = line_slot[0];
  assign line_awaited = line_half ? awaiting_b[line_entry] : awaiting_a[line_entry];
  assign partner_awaited = line_half ? awaiting_a[line_entry] : awaiting_b[line_entry];
  assign line_taken = line_valid & line_awaited;
  assign row_start = line_taken & ~partner_awaited;
  assign row_fault = line_fault | entry_fault[line_entry];
  assign row_write = row_start & ~row_fault;

  assign row_fields = entry_fields[line_entry];
  assign row_end = {1'b0, row_fields.offset} + row_fields.bytes;
  assign row_two = row_end > 7'd64;

  assign row_info.entry = line_entry;
  assign row_info.tile = row_fields.tile;
  assign row_info.row = row_fields.row;
  assign row_info.treg = row_fields.treg;
  assign row_info.esize = row_fields.esize;
  assign row_info.transpose = row_fields.transpose;
  assign row_info.bytes = row_fields.bytes;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ret_stray <= 1'b0;
    end else begin
      ret_stray <= line_valid & ~line_awaited;
    end
  end

  // array
  // only the first line of a two-line row is written, because the line that
  // completes a row bypasses the array

  logic         array_write;
  logic         array_read;
  logic [6:0]   array_read_address;
  logic [511:0] array_data;

  assign array_write = line_taken & partner_awaited & ~line_fault;
  assign array_read = row_write & row_two;
  assign array_read_address = {line_entry, ~line_half};

  tlsu_rob_ram u_ram (
    .clk           (clk),
    .read_enable   (array_read),
    .read_address  (array_read_address),
    .read_data     (array_data),
    .write_enable  (array_write),
    .write_address (line_slot),
    .write_data    (line_data)
  );

  // bypass register
  // store rows use it as their row buffer, one TRF slice at a time. this is
  // safe because the tile start rules keep loads and stores apart in time.

  for (genvar slice = 0; slice < 4; slice++) begin : g_bypass
    logic         slice_clk;
    logic [127:0] slice_next;
    logic [127:0] slice_data;

    assign slice_next = buffer_write[slice] ? buffer_slice : line_data[128*slice +: 128];

    tlsu_clock_gate u_slice_gate (
      .clk       (clk),
      .reset_n   (reset_n),
      .enable    (row_write | buffer_write[slice]),
      .scan_en   (scan_en),
      .gated_clk (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_data <= slice_next;
    end

    assign buffer_data[128*slice +: 128] = slice_data;
  end

  assign buffer_load = row_write;

  logic       bypass_valid;
  logic       bypass_write;
  row_t       bypass_row;
  logic [5:0] bypass_offset;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bypass_valid <= 1'b0;
      bypass_write <= 1'b0;
    end else begin
      bypass_valid <= row_start;
      bypass_write <= row_write;
    end
  end

  always_ff @(posedge clk) begin
    bypass_row <= row_info;
    bypass_offset <= row_fields.offset;
  end

  // bank select
  // byte k comes from line A at or above the offset and from line B below
  // it, so the aligner rotates a single line. the selects are decoded a
  // stage early and registered beside each bank, to keep the decode and its
  // fan-out along the array out of the array read cycle.

  logic [63:0]  line_a_bytes;
  logic [63:0]  from_bypass;
  logic [511:0] read_next;

  assign line_a_bytes = {64{1'b1}} << row_fields.offset;
  assign from_bypass = {64{~row_two}} | (line_a_bytes ^ {64{line_half}});

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [7:0] bank_select;

    always_ff @(posedge clk) begin
      bank_select <= from_bypass[8*bank +: 8];
    end

    for (genvar position = 0; position < 8; position++) begin : g_select
      localparam int LOW = 64 * bank + 8 * position;

      assign read_next[LOW +: 8] = bank_select[position] ? buffer_data[LOW +: 8] : array_data[LOW +: 8];
    end
  end

  // read register

  logic read_clk;

  tlsu_clock_gate u_read_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (bypass_write),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    row_data <= read_next;
    row_rotate <= bypass_offset;
  end

  // row fields alongside the data stages

  logic read_valid;
  logic read_write;
  row_t read_row;
  logic coarse_valid;
  logic coarse_write;
  row_t coarse_row;
  logic fine_valid;
  logic fine_write;
  row_t fine_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_write <= 1'b0;
      coarse_valid <= 1'b0;
      coarse_write <= 1'b0;
      fine_valid <= 1'b0;
      fine_write <= 1'b0;
    end else begin
      read_valid <= bypass_valid;
      read_write <= bypass_write;
      coarse_valid <= read_valid;
      coarse_write <= read_write;
      fine_valid <= coarse_valid;
      fine_write <= coarse_write;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= bypass_row;
    coarse_row <= read_row;
    fine_row <= coarse_row;
  end

  assign coarse_enable = read_write;
  assign fine_enable = coarse_write;
  assign select_enable = fine_write;
  assign select_treg = fine_row.treg;
  assign select_transpose = fine_row.transpose;
  assign select_index = fine_row.row;
  assign select_esize = fine_row.esize;
  assign select_count = fine_row.bytes;

  // done credit, in the cycle the write leaves the partition

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= fine_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_entry <= fine_row.entry;
    done_tile <= fine_row.tile;
    done_row <= fine_row.row;
    done_fault <= ~fine_write;
  end

  // checks

  logic command_busy;

  assign command_busy = awaiting_a[cmd_entry]
                      | awaiting_b[cmd_entry]
                      | (row_start & (line_entry == cmd_entry))
                      | (bypass_valid & (bypass_row.entry == cmd_entry))
                      | (read_valid & (read_row.entry == cmd_entry))
                      | (coarse_valid & (coarse_row.entry == cmd_entry))
                      | (fine_valid & (fine_row.entry == cmd_entry));

  a_command_entry: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !load_command || (int'(cmd_entry) < ROB_ENTRIES));
  a_command_free: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !load_command || !command_busy);
  a_command_bytes: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !cmd_valid || (cmd_bytes != 7'd0 && cmd_bytes <= 7'd64));
  a_command_esize: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !load_command || (cmd_esize != 2'd3));
  a_command_column: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(load_command && cmd_transpose) || (cmd_bytes <= (7'd16 << cmd_esize)));
  a_buffer_one_writer: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !(row_write && buffer_write != 4'd0));

endmodule
