module tlsu_part #(
  parameter int ROB_ENTRIES = 32
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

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

  output logic         done_valid,
  output logic [5:0]   done_entry,
  output logic [3:0]   done_tile,
  output logic [3:0]   done_row,
  output logic         done_fault,

  output logic         wr_valid,
  output logic [2:0]   wr_treg,
  output logic         wr_col,
  output logic [3:0]   wr_index,
  output logic [1:0]   wr_esize,
  output logic [6:0]   wr_count,
  output logic [511:0] wr_data,

  input  logic         trf_valid,
  input  logic [127:0] trf_data,

  output logic         st_valid,
  output logic [127:0] st_data,
  output logic [15:0]  st_be,
  output logic [1:0]   st_slice,
  output logic         st_half,
  output logic         st_last
);

  if (ROB_ENTRIES < 32 || ROB_ENTRIES > 64) begin : g_entries_check
    $error("ROB_ENTRIES must lie between 32 and 64");
  end

  // scan chains are stitched in the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = 4'd0;

  logic reset_n;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
  end

  // command input register
  // the commands of the far partitions cross most of the top, so they take a
  // register right at the pins. a load command still sets its reorder entry
  // two cycles before the row's first line can reach the entry.

  logic       command_valid;
  logic [5:0] command_entry;
  logic       command_store;
  logic       command_transpose;
  logic [3:0] command_tile;
  logic [3:0] command_row;
  logic [2:0] command_treg;
  logic [1:0] command_esize;
  logic [5:0] command_offset;
  logic [6:0] command_bytes;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    command_entry <= cmd_entry;
    command_store <= cmd_store;
    command_transpose <= cmd_transpose;
    command_tile <= cmd_tile;
    command_row <= cmd_row;
    command_treg <= cmd_treg;
    command_esize <= cmd_esize;
    command_offset <= cmd_offset;
    command_bytes <= cmd_bytes;
  end

  // a line that arrives with the command of its entry still on the pins would
  // find the entry not waiting and be dropped as stray
  a_command_before_line: assert property (@(posedge clk_core) disable iff (reset_n !== 1'b1)
    !(ret_valid && cmd_valid && !cmd_store && (ret_slot[6:1] == cmd_entry)));

  // load path

  logic [3:0]   buffer_write;
  logic [127:0] buffer_slice;
  logic [511:0] buffer_data;
  logic         buffer_load;
  logic [511:0] row_data;
  logic [5:0]   row_rotate;
  logic         coarse_enable;
  logic         fine_enable;
  logic         select_enable;
  logic [2:0]   select_treg;
  logic         select_transpose;
  logic [3:0]   select_index;
  logic [1:0]   select_esize;
  logic [6:0]   select_count;
  logic [511:0] aligned_data;

  tlsu_part_rob #(
    .ROB_ENTRIES (ROB_ENTRIES)
  ) u_rob (
    .clk              (clk_core),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .ret_valid        (ret_valid),
    .ret_slot         (ret_slot),
    .ret_fault        (ret_fault),
    .ret_data         (ret_data),
    .ret_stray        (ret_stray),
    .cmd_valid        (command_valid),
    .cmd_entry        (command_entry),
    .cmd_store        (command_store),
    .cmd_transpose    (command_transpose),
    .cmd_tile         (command_tile),
    .cmd_row          (command_row),
    .cmd_treg         (command_treg),
    .cmd_esize        (command_esize),
    .cmd_offset       (command_offset),
    .cmd_bytes        (command_bytes),
    .buffer_write     (buffer_write),
    .buffer_slice     (buffer_slice),
    .buffer_data      (buffer_data),
    .buffer_load      (buffer_load),
    .row_data         (row_data),
    .row_rotate       (row_rotate),
    .coarse_enable    (coarse_enable),
    .fine_enable      (fine_enable),
    .select_enable    (select_enable),
    .select_treg      (select_treg),
    .select_transpose (select_transpose),
    .select_index     (select_index),
    .select_esize     (select_esize),
    .select_count     (select_count),
    .done_valid       (done_valid),
    .done_entry       (done_entry),
    .done_tile        (done_tile),
    .done_row         (done_row),
    .done_fault       (done_fault)
  );

  tlsu_byte_align u_align (
    .clk           (clk_core),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .first_enable  (coarse_enable),
    .second_enable (fine_enable),
    .in_data       (row_data),
    .in_rotate     (row_rotate),
    .out_data      (aligned_data)
  );

  // row write outputs are held low between writes, because the top merges the
  // partitions of a lane with a plain OR. the output register takes zeros in
  // the cycle after a write, and wr_valid comes from a copy of its valid.
  logic write_valid;

  /* verilator lint_off UNUSEDSIGNAL */
  logic select_valid_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= select_enable;
    end
  end

  tlsu_elem_select u_select (
    .clk          (clk_core),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .in_valid     (select_enable | write_valid),
    .in_data      (aligned_data & {512{select_enable}}),
    .in_treg      (select_treg & {3{select_enable}}),
    .in_transpose (select_transpose & select_enable),
    .in_index     (select_index & {4{select_enable}}),
    .in_esize     (select_esize & {2{select_enable}}),
    .in_count     (select_count & {7{select_enable}}),
    .wr_valid     (select_valid_unused),
    .wr_treg      (wr_treg),
    .wr_col       (wr_col),
    .wr_index     (wr_index),
    .wr_esize     (wr_esize),
    .wr_count     (wr_count),
    .wr_data      (wr_data)
  );

  assign wr_valid = write_valid;

  // store path

  logic store_busy;

  tlsu_store_align u_store (
    .clk          (clk_core),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .cmd_valid    (command_valid & command_store),
    .cmd_offset   (command_offset),
    .cmd_bytes    (command_bytes),
    .trf_valid    (trf_valid),
    .trf_data     (trf_data),
    .buffer_write (buffer_write),
    .buffer_slice (buffer_slice),
    .buffer_data  (buffer_data),
    .busy         (store_busy),
    .st_valid     (st_valid),
    .st_data      (st_data),
    .st_be        (st_be),
    .st_slice     (st_slice),
    .st_half      (st_half),
    .st_last      (st_last)
  );

  // a load row must not refill the row buffer of a store that is still in flight
  a_load_store_apart: assert property (@(posedge clk_core) disable iff (reset_n !== 1'b1) !(buffer_load && store_busy));

endmodule
