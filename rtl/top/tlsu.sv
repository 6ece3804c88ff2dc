module tlsu (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          pclk,
  input  logic          apb_presetn,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [40:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [40:0]   scan_out,
  input  logic          core_desc_valid,
  output logic          core_desc_ready,
  input  logic [1:0]    core_desc_op,
  input  logic [47:0]   core_desc_base,
  input  logic [31:0]   core_desc_stride,
  input  logic [4:0]    core_desc_rows,
  input  logic [6:0]    core_desc_bytes,
  input  logic [1:0]    core_desc_esize,
  input  logic [2:0]    core_desc_treg,
  input  logic [5:0]    core_desc_tag,
  output logic          core_done_valid,
  output logic [5:0]    core_done_tag,
  output logic [1:0]    core_done_status,
  output logic          core_fault_valid,
  output logic [5:0]    core_fault_tag,
  output logic [3:0]    core_fault_row,
  output logic          core_fault_store,
  input  logic          core_replay_valid,
  output logic          core_replay_ready,
  input  logic          core_replay_cancel,
  input  logic [15:0]   sb_valid,
  input  logic [671:0]  sb_line,
  output logic [1:0]    l1d_req_valid,
  input  logic [1:0]    l1d_req_ready,
  output logic [83:0]   l1d_req_line,
  output logic [17:0]   l1d_req_tag,
  input  logic [1:0]    l1d_ret_valid,
  input  logic [17:0]   l1d_ret_tag,
  input  logic [1:0]    l1d_ret_fault,
  input  logic [1023:0] l1d_ret_data,
  output logic [1:0]    l1d_st_valid,
  input  logic [1:0]    l1d_st_ready,
  output logic [83:0]   l1d_st_line,
  output logic [17:0]   l1d_st_tag,
  output logic [127:0]  l1d_st_be,
  output logic [1023:0] l1d_st_data,
  input  logic [1:0]    l1d_st_ack_valid,
  input  logic [17:0]   l1d_st_ack_tag,
  input  logic [1:0]    l1d_st_ack_fault,
  output logic [1:0]    trf_wr_valid,
  output logic [5:0]    trf_wr_treg,
  output logic [1:0]    trf_wr_col,
  output logic [7:0]    trf_wr_index,
  output logic [3:0]    trf_wr_esize,
  output logic [127:0]  trf_wr_mask,
  output logic [1023:0] trf_wr_data,
  output logic [7:0]    trf_rd_valid,
  output logic [23:0]   trf_rd_treg,
  output logic [31:0]   trf_rd_row,
  output logic [15:0]   trf_rd_slice,
  input  logic [1023:0] trf_rd_data,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr
);

  // reorder entries in each partition, the partition's default. the free
  // lists and CONFIG take the same value
  localparam int RobEntries = 32;

  // store lines between a row's send and their acceptance by L1D, which the
  // store merge holds in its line buffer and output register
  localparam int StoreLines = 18;

  // resets
  logic          ctrl_rst_n;
  logic          west_rst_n;
  logic          east_rst_n;
  logic          apb_rst_n;
  logic [7:0]    part_rst_n;
  logic          port_rst_n;
  logic          port_open;

  // descriptor queue
  logic          ctrl_enable;
  logic          head_valid;
  logic          head_error;
  logic [1:0]    head_op;
  logic [47:0]   head_base;
  logic [31:0]   head_stride;
  logic [4:0]    head_rows;
  logic [6:0]    head_bytes;
  logic [1:0]    head_esize;
  logic [2:0]    head_treg;
  logic [5:0]    head_tag;
  logic [15:0]   head_set;
  logic          head_overlap;
  logic          head_ranged;
  logic [41:0]   head_first;
  logic [41:0]   head_last;
  logic          head_wraps;
  logic [41:0]   stay_first;
  logic [41:0]   stay_last;
  logic [41:0]   after_first;
  logic [41:0]   after_last;
  logic          queue_busy;
  logic          queue_pop;

  // order check
  logic [15:0]   snoop_valid;
  logic          set_load;
  logic [3:0]    set_load_tile;
  logic [15:0]   set_load_value;
  logic          recapture;
  logic [15:0]   recapture_tiles;
  logic [83:0]   check_line;
  logic [7:0]    check_tile;
  logic [31:0]   check_hit;

  // address generator
  logic          gen_load;
  logic          gen_replay;
  logic          gen_ready;
  logic          gen_replay_sent;
  logic          gen_flush;
  logic          gen_flush_safe;
  logic          commit_open;
  logic [15:0]   committed;
  logic [3:0]    commit_slot;
  logic [1:0]    gen_op;
  logic [47:0]   gen_base;
  logic [31:0]   gen_stride;
  logic [4:0]    gen_rows;
  logic [6:0]    gen_bytes;
  logic [1:0]    gen_esize;
  logic [2:0]    gen_treg;
  logic [3:0]    gen_tile;
  logic [3:0]    gen_first_row;
  logic          gen_overlap;
  logic          store_row_done;

  // store rows
  logic [1:0]    stq_push;
  logic [3:0]    stq_part;
  logic [83:0]   stq_line;
  logic [1:0]    stq_two;
  logic [7:0]    stq_tile;
  logic [7:0]    stq_row;
  logic [1:0]    st_accepted;
  logic [7:0]    st_accepted_tile;
  logic [7:0]    st_row_done;
  logic [7:0]    trd_start;
  logic [23:0]   trd_treg;
  logic [31:0]   trd_row;

  // register file view
  logic          status_busy;
  logic          status_fault;
  logic          status_stray;
  logic [31:0]   fault_info;
  logic [31:0]   tiles_count;
  logic [31:0]   lines_count;

  // partition buses
  logic [31:0]   part_scan_out;
  logic [7:0]    ret_valid;
  logic [13:0]   ret_slot;
  logic [1:0]    ret_fault;
  logic [1023:0] ret_data;
  logic [7:0]    ret_stray;
  logic [7:0]    cmd_valid;
  logic [47:0]   cmd_entry;
  logic [7:0]    cmd_store;
  logic [7:0]    cmd_transpose;
  logic [31:0]   cmd_tile;
  logic [31:0]   cmd_row;
  logic [23:0]   cmd_treg;
  logic [15:0]   cmd_esize;
  logic [47:0]   cmd_offset;
  logic [55:0]   cmd_bytes;
  logic [7:0]    done_valid;
  logic [47:0]   done_entry;
  logic [31:0]   done_tile;
  logic [31:0]   done_row;
  logic [7:0]    done_fault;
  logic [7:0]    wr_valid;
  logic [23:0]   wr_treg;
  logic [7:0]    wr_col;
  logic [31:0]   wr_index;
  logic [15:0]   wr_esize;
  logic [55:0]   wr_count;
  logic [4095:0] wr_data;
  logic [7:0]    trf_valid;
  logic [1023:0] trf_data;
  logic [7:0]    st_valid;
  logic [1023:0] st_data;
  logic [127:0]  st_be;
  logic [15:0]   st_slice;
  logic [7:0]    st_half;
  logic [7:0]    st_last;

  // scan
  // chains 32 to 40 are stitched in the netlist. every output is forced to 0
  // outside shift, as the partitions' last flops would otherwise show
  assign scan_out[31:0] = part_scan_out & {32{scan_en}};
  assign scan_out[40:32] = 9'd0;

  // chains 0 to 15 pass one flop at the south edge, by their pins, so that the
  // wire up to the north partitions has a cycle of its own. these flops belong
  // to the partition chains and stay out of the top's own chains
  logic [15:0] north_scan_in;

  always_ff @(posedge clk_core) begin
    north_scan_in <= scan_in[15:0];
  end

  // control
  tlsu_reset_ctrl u_reset (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .ctrl_rst_n(ctrl_rst_n),
    .west_rst_n(west_rst_n),
    .east_rst_n(east_rst_n),
    .apb_rst_n (apb_rst_n),
    .part_rst_n(part_rst_n),
    .port_rst_n(port_rst_n),
    .port_open (port_open)
  );

  tlsu_desc_queue u_queue (
    .clk_core        (clk_core),
    .pin_rst_n       (rst_core_n),
    .rst_n           (ctrl_rst_n),
    .port_open       (port_open),
    .enable          (ctrl_enable),
    .core_desc_valid (core_desc_valid),
    .core_desc_ready (core_desc_ready),
    .core_desc_op    (core_desc_op),
    .core_desc_base  (core_desc_base),
    .core_desc_stride(core_desc_stride),
    .core_desc_rows  (core_desc_rows),
    .core_desc_bytes (core_desc_bytes),
    .core_desc_esize (core_desc_esize),
    .core_desc_treg  (core_desc_treg),
    .core_desc_tag   (core_desc_tag),
    .snoop_valid     (snoop_valid),
    .recapture       (recapture),
    .pop             (queue_pop),
    .head_valid      (head_valid),
    .head_error      (head_error),
    .head_op         (head_op),
    .head_base       (head_base),
    .head_stride     (head_stride),
    .head_rows       (head_rows),
    .head_bytes      (head_bytes),
    .head_esize      (head_esize),
    .head_treg       (head_treg),
    .head_tag        (head_tag),
    .head_set        (head_set),
    .head_overlap    (head_overlap),
    .head_ranged     (head_ranged),
    .head_first      (head_first),
    .head_last       (head_last),
    .head_wraps      (head_wraps),
    .stay_first      (stay_first),
    .stay_last       (stay_last),
    .after_first     (after_first),
    .after_last      (after_last),
    .busy            (queue_busy)
  );

  tlsu_order_check u_order (
    .clk_core      (clk_core),
    .pin_rst_n     (rst_core_n),
    .rst_n         (ctrl_rst_n),
    .port_rst_n    (port_rst_n),
    .sb_valid      (sb_valid),
    .sb_line       (sb_line),
    .snoop_valid   (snoop_valid),
    .set_load      (set_load),
    .set_load_tile (set_load_tile),
    .set_load_value(set_load_value),
    .recapture     (recapture),
    .recapture_tiles(recapture_tiles),
    .check_line    (check_line),
    .check_tile    (check_tile),
    .check_hit     (check_hit)
  );

  tlsu_addr_gen #(
    .RobEntries(RobEntries),
    .StoreLines(StoreLines)
  ) u_gen (
    .clk_core      (clk_core),
    .pin_rst_n     (rst_core_n),
    .rst_n         (ctrl_rst_n),
    .port_open     (port_open),
    .gen_load      (gen_load),
    .gen_replay    (gen_replay),
    .gen_ready     (gen_ready),
    .flush         (gen_flush),
    .flush_safe    (gen_flush_safe),
    .commit_open   (commit_open),
    .committed     (committed),
    .commit_slot   (commit_slot),
    .gen_op        (gen_op),
    .gen_base      (gen_base),
    .gen_stride    (gen_stride),
    .gen_rows      (gen_rows),
    .gen_bytes     (gen_bytes),
    .gen_esize     (gen_esize),
    .gen_treg      (gen_treg),
    .gen_tile      (gen_tile),
    .gen_first_row (gen_first_row),
    .gen_overlap   (gen_overlap),
    .store_row_done(store_row_done),
    .done_valid    (done_valid),
    .done_entry    (done_entry),
    .snoop_valid   (snoop_valid),
    .check_line    (check_line),
    .check_tile    (check_tile),
    .check_hit     (check_hit),
    .st_accepted   (st_accepted),
    .st_accepted_tile(st_accepted_tile),
    .st_row_done   (st_row_done),
    .ret_valid     (ret_valid),
    .ret_slot      (ret_slot),
    .cmd_valid     (cmd_valid),
    .cmd_entry     (cmd_entry),
    .cmd_store     (cmd_store),
    .cmd_transpose (cmd_transpose),
    .cmd_tile      (cmd_tile),
    .cmd_row       (cmd_row),
    .cmd_treg      (cmd_treg),
    .cmd_esize     (cmd_esize),
    .cmd_offset    (cmd_offset),
    .cmd_bytes     (cmd_bytes),
    .stq_push      (stq_push),
    .stq_part      (stq_part),
    .stq_line      (stq_line),
    .stq_two       (stq_two),
    .stq_tile      (stq_tile),
    .stq_row       (stq_row),
    .trd_start     (trd_start),
    .trd_treg      (trd_treg),
    .trd_row       (trd_row),
    .l1d_req_valid (l1d_req_valid),
    .l1d_req_ready (l1d_req_ready),
    .l1d_req_line  (l1d_req_line),
    .l1d_req_tag   (l1d_req_tag),
    .replay_sent   (gen_replay_sent)
  );

  tlsu_tile_ctrl u_tile (
    .clk_core          (clk_core),
    .pin_rst_n         (rst_core_n),
    .rst_n             (ctrl_rst_n),
    .port_rst_n        (port_rst_n),
    .port_open         (port_open),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_error        (head_error),
    .head_op           (head_op),
    .head_base         (head_base),
    .head_stride       (head_stride),
    .head_rows         (head_rows),
    .head_bytes        (head_bytes),
    .head_esize        (head_esize),
    .head_treg         (head_treg),
    .head_tag          (head_tag),
    .head_set          (head_set),
    .head_overlap      (head_overlap),
    .head_ranged       (head_ranged),
    .head_first        (head_first),
    .head_last         (head_last),
    .head_wraps        (head_wraps),
    .stay_first        (stay_first),
    .stay_last         (stay_last),
    .after_first       (after_first),
    .after_last        (after_last),
    .queue_busy        (queue_busy),
    .queue_pop         (queue_pop),
    .gen_ready         (gen_ready),
    .gen_replay_sent   (gen_replay_sent),
    .gen_flush_safe    (gen_flush_safe),
    .committed         (committed),
    .commit_slot       (commit_slot),
    .gen_load          (gen_load),
    .gen_replay        (gen_replay),
    .flush             (gen_flush),
    .commit_open       (commit_open),
    .gen_op            (gen_op),
    .gen_base          (gen_base),
    .gen_stride        (gen_stride),
    .gen_rows          (gen_rows),
    .gen_bytes         (gen_bytes),
    .gen_esize         (gen_esize),
    .gen_treg          (gen_treg),
    .gen_tile          (gen_tile),
    .gen_first_row     (gen_first_row),
    .gen_overlap       (gen_overlap),
    .stq_push          (stq_push),
    .stq_tile          (stq_tile),
    .stq_row           (stq_row),
    .stq_two           (stq_two),
    .store_row_done    (store_row_done),
    .set_load          (set_load),
    .set_load_tile     (set_load_tile),
    .set_load_value    (set_load_value),
    .recapture         (recapture),
    .recapture_tiles   (recapture_tiles),
    .done_valid        (done_valid),
    .done_tile         (done_tile),
    .done_row          (done_row),
    .done_fault        (done_fault),
    .ret_stray         (ret_stray),
    .l1d_ret_valid     (l1d_ret_valid),
    .l1d_ret_fault     (l1d_ret_fault),
    .l1d_st_ack_valid  (l1d_st_ack_valid),
    .l1d_st_ack_tag    (l1d_st_ack_tag),
    .l1d_st_ack_fault  (l1d_st_ack_fault),
    .core_done_valid   (core_done_valid),
    .core_done_tag     (core_done_tag),
    .core_done_status  (core_done_status),
    .core_fault_valid  (core_fault_valid),
    .core_fault_tag    (core_fault_tag),
    .core_fault_row    (core_fault_row),
    .core_fault_store  (core_fault_store),
    .core_replay_valid (core_replay_valid),
    .core_replay_ready (core_replay_ready),
    .core_replay_cancel(core_replay_cancel),
    .status_busy       (status_busy),
    .status_fault      (status_fault),
    .status_stray      (status_stray),
    .fault_info        (fault_info),
    .tiles_count       (tiles_count),
    .lines_count       (lines_count)
  );

  // datapath
  tlsu_ret_router u_ret (
    .clk_core     (clk_core),
    .rst_core_n   (west_rst_n),
    .port_rst_n   (port_rst_n),
    .scan_en      (scan_en),
    .l1d_ret_valid(l1d_ret_valid),
    .l1d_ret_tag  (l1d_ret_tag),
    .l1d_ret_fault(l1d_ret_fault),
    .l1d_ret_data (l1d_ret_data),
    .ret_valid    (ret_valid),
    .ret_slot     (ret_slot),
    .ret_fault    (ret_fault),
    .ret_data     (ret_data)
  );

  tlsu_store_merge #(
    .StoreLines(StoreLines)
  ) u_store (
    .clk_core    (clk_core),
    .pin_rst_n   (rst_core_n),
    .rst_core_n  (west_rst_n),
    .port_open   (port_open),
    .scan_en     (scan_en),
    .st_valid    (st_valid),
    .st_data     (st_data),
    .st_be       (st_be),
    .st_slice    (st_slice),
    .st_half     (st_half),
    .st_last     (st_last),
    .stq_push    (stq_push),
    .stq_part    (stq_part),
    .stq_line    (stq_line),
    .stq_two     (stq_two),
    .stq_tile    (stq_tile),
    .stq_row     (stq_row),
    .st_accepted (st_accepted),
    .st_accepted_tile(st_accepted_tile),
    .st_row_done (st_row_done),
    .l1d_st_valid(l1d_st_valid),
    .l1d_st_ready(l1d_st_ready),
    .l1d_st_line (l1d_st_line),
    .l1d_st_tag  (l1d_st_tag),
    .l1d_st_be   (l1d_st_be),
    .l1d_st_data (l1d_st_data)
  );

  tlsu_wr_chain u_wr (
    .clk_core     (clk_core),
    .rst_core_n   (east_rst_n),
    .port_open    (port_open),
    .scan_en      (scan_en),
    .wr_valid     ({wr_valid[7], wr_valid[3]}),
    .wr_treg      ({wr_treg[23:21], wr_treg[11:9]}),
    .wr_col       ({wr_col[7], wr_col[3]}),
    .wr_index     ({wr_index[31:28], wr_index[15:12]}),
    .wr_esize     ({wr_esize[15:14], wr_esize[7:6]}),
    .wr_count     ({wr_count[55:49], wr_count[27:21]}),
    .wr_data      ({wr_data[4095:3584], wr_data[2047:1536]}),
    .trf_wr_valid (trf_wr_valid),
    .trf_wr_treg  (trf_wr_treg),
    .trf_wr_col   (trf_wr_col),
    .trf_wr_index (trf_wr_index),
    .trf_wr_esize (trf_wr_esize),
    .trf_wr_mask  (trf_wr_mask),
    .trf_wr_data  (trf_wr_data)
  );

  tlsu_trf_read u_trd (
    .clk_core    (clk_core),
    .pin_rst_n   (rst_core_n),
    .rst_core_n  (east_rst_n),
    .port_rst_n  (port_rst_n),
    .port_open   (port_open),
    .scan_en     (scan_en),
    .trd_start   (trd_start),
    .trd_treg    (trd_treg),
    .trd_row     (trd_row),
    .trf_rd_valid(trf_rd_valid),
    .trf_rd_treg (trf_rd_treg),
    .trf_rd_row  (trf_rd_row),
    .trf_rd_slice(trf_rd_slice),
    .trf_rd_data (trf_rd_data),
    .trf_valid   (trf_valid),
    .trf_data    (trf_data)
  );

  // register file
  tlsu_apb_regs #(
    .ROB_ENTRIES(RobEntries)
  ) u_apb (
    .pclk        (pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk_core    (clk_core),
    .rst_core_n  (apb_rst_n),
    .ctrl_enable (ctrl_enable),
    .status_busy (status_busy),
    .status_fault(status_fault),
    .status_stray(status_stray),
    .fault_info  (fault_info),
    .tiles_count (tiles_count),
    .lines_count (lines_count)
  );

  // partitions

  tlsu_part u_part0 (
    .clk_core     (clk_core),
    .rst_core_n   (part_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (north_scan_in[3:0]),
    .scan_out     (part_scan_out[3:0]),
    .ret_valid    (ret_valid[0]),
    .ret_slot     (ret_slot[6:0]),
    .ret_fault    (ret_fault[0]),
    .ret_data     (ret_data[511:0]),
    .ret_stray    (ret_stray[0]),
    .cmd_valid    (cmd_valid[0]),
    .cmd_entry    (cmd_entry[5:0]),
    .cmd_store    (cmd_store[0]),
    .cmd_transpose(cmd_transpose[0]),
    .cmd_tile     (cmd_tile[3:0]),
    .cmd_row      (cmd_row[3:0]),
    .cmd_treg     (cmd_treg[2:0]),
    .cmd_esize    (cmd_esize[1:0]),
    .cmd_offset   (cmd_offset[5:0]),
    .cmd_bytes    (cmd_bytes[6:0]),
    .done_valid   (done_valid[0]),
    .done_entry   (done_entry[5:0]),
    .done_tile    (done_tile[3:0]),
    .done_row     (done_row[3:0]),
    .done_fault   (done_fault[0]),
    .wr_in_valid  (1'b0),
    .wr_in_treg   ('0),
    .wr_in_col    (1'b0),
    .wr_in_index  ('0),
    .wr_in_esize  ('0),
    .wr_in_count  ('0),
    .wr_in_data   ('0),
    .wr_valid     (wr_valid[0]),
    .wr_treg      (wr_treg[2:0]),
    .wr_col       (wr_col[0]),
    .wr_index     (wr_index[3:0]),
    .wr_esize     (wr_esize[1:0]),
    .wr_count     (wr_count[6:0]),
    .wr_data      (wr_data[511:0]),
    .trf_valid    (trf_valid[0]),
    .trf_data     (trf_data[127:0]),
    .st_valid     (st_valid[0]),
    .st_data      (st_data[127:0]),
    .st_be        (st_be[15:0]),
    .st_slice     (st_slice[1:0]),
    .st_half      (st_half[0]),
    .st_last      (st_last[0])
  );

  tlsu_part u_part1 (
    .clk_core     (clk_core),
    .rst_core_n   (part_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (north_scan_in[7:4]),
    .scan_out     (part_scan_out[7:4]),
    .ret_valid    (ret_valid[1]),
    .ret_slot     (ret_slot[6:0]),
    .ret_fault    (ret_fault[0]),
    .ret_data     (ret_data[511:0]),
    .ret_stray    (ret_stray[1]),
    .cmd_valid    (cmd_valid[1]),
    .cmd_entry    (cmd_entry[11:6]),
    .cmd_store    (cmd_store[1]),
    .cmd_transpose(cmd_transpose[1]),
    .cmd_tile     (cmd_tile[7:4]),
    .cmd_row      (cmd_row[7:4]),
    .cmd_treg     (cmd_treg[5:3]),
    .cmd_esize    (cmd_esize[3:2]),
    .cmd_offset   (cmd_offset[11:6]),
    .cmd_bytes    (cmd_bytes[13:7]),
    .done_valid   (done_valid[1]),
    .done_entry   (done_entry[11:6]),
    .done_tile    (done_tile[7:4]),
    .done_row     (done_row[7:4]),
    .done_fault   (done_fault[1]),
    .wr_in_valid  (wr_valid[0]),
    .wr_in_treg   (wr_treg[2:0]),
    .wr_in_col    (wr_col[0]),
    .wr_in_index  (wr_index[3:0]),
    .wr_in_esize  (wr_esize[1:0]),
    .wr_in_count  (wr_count[6:0]),
    .wr_in_data   (wr_data[511:0]),
    .wr_valid     (wr_valid[1]),
    .wr_treg      (wr_treg[5:3]),
    .wr_col       (wr_col[1]),
    .wr_index     (wr_index[7:4]),
    .wr_esize     (wr_esize[3:2]),
    .wr_count     (wr_count[13:7]),
    .wr_data      (wr_data[1023:512]),
    .trf_valid    (trf_valid[1]),
    .trf_data     (trf_data[255:128]),
    .st_valid     (st_valid[1]),
    .st_data      (st_data[255:128]),
    .st_be        (st_be[31:16]),
    .st_slice     (st_slice[3:2]),
    .st_half      (st_half[1]),
    .st_last      (st_last[1])
  );

  tlsu_part u_part2 (
    .clk_core     (clk_core),
    .rst_core_n   (part_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (north_scan_in[11:8]),
    .scan_out     (part_scan_out[11:8]),
    .ret_valid    (ret_valid[2]),
    .ret_slot     (ret_slot[6:0]),
    .ret_fault    (ret_fault[0]),
    .ret_data     (ret_data[511:0]),
    .ret_stray    (ret_stray[2]),
    .cmd_valid    (cmd_valid[2]),
    .cmd_entry    (cmd_entry[17:12]),
    .cmd_store    (cmd_store[2]),
    .cmd_transpose(cmd_transpose[2]),
    .cmd_tile     (cmd_tile[11:8]),
    .cmd_row      (cmd_row[11:8]),
    .cmd_treg     (cmd_treg[8:6]),
    .cmd_esize    (cmd_esize[5:4]),
    .cmd_offset   (cmd_offset[17:12]),
    .cmd_bytes    (cmd_bytes[20:14]),
    .done_valid   (done_valid[2]),
    .done_entry   (done_entry[17:12]),
    .done_tile    (done_tile[11:8]),
    .done_row     (done_row[11:8]),
    .done_fault   (done_fault[2]),
    .wr_in_valid  (wr_valid[1]),
    .wr_in_treg   (wr_treg[5:3]),
    .wr_in_col    (wr_col[1]),
    .wr_in_index  (wr_index[7:4]),
    .wr_in_esize  (wr_esize[3:2]),
    .wr_in_count  (wr_count[13:7]),
    .wr_in_data   (wr_data[1023:512]),
    .wr_valid     (wr_valid[2]),
    .wr_treg      (wr_treg[8:6]),
    .wr_col       (wr_col[2]),
    .wr_index     (wr_index[11:8]),
    .wr_esize     (wr_esize[5:4]),
    .wr_count     (wr_count[20:14]),
    .wr_data      (wr_data[1535:1024]),
    .trf_valid    (trf_valid[2]),
    .trf_data     (trf_data[383:256]),
    .st_valid     (st_valid[2]),
    .st_data      (st_data[383:256]),
    .st_be        (st_be[47:32]),
    .st_slice     (st_slice[5:4]),
    .st_half      (st_half[2]),
    .st_last      (st_last[2])
  );

  tlsu_part u_part3 (
    .clk_core     (clk_core),
    .rst_core_n   (part_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (north_scan_in[15:12]),
    .scan_out     (part_scan_out[15:12]),
    .ret_valid    (ret_valid[3]),
    .ret_slot     (ret_slot[6:0]),
    .ret_fault    (ret_fault[0]),
    .ret_data     (ret_data[511:0]),
    .ret_stray    (ret_stray[3]),
    .cmd_valid    (cmd_valid[3]),
    .cmd_entry    (cmd_entry[23:18]),
    .cmd_store    (cmd_store[3]),
    .cmd_transpose(cmd_transpose[3]),
    .cmd_tile     (cmd_tile[15:12]),
    .cmd_row      (cmd_row[15:12]),
    .cmd_treg     (cmd_treg[11:9]),
    .cmd_esize    (cmd_esize[7:6]),
    .cmd_offset   (cmd_offset[23:18]),
    .cmd_bytes    (cmd_bytes[27:21]),
    .done_valid   (done_valid[3]),
    .done_entry   (done_entry[23:18]),
    .done_tile    (done_tile[15:12]),
    .done_row     (done_row[15:12]),
    .done_fault   (done_fault[3]),
    .wr_in_valid  (wr_valid[2]),
    .wr_in_treg   (wr_treg[8:6]),
    .wr_in_col    (wr_col[2]),
    .wr_in_index  (wr_index[11:8]),
    .wr_in_esize  (wr_esize[5:4]),
    .wr_in_count  (wr_count[20:14]),
    .wr_in_data   (wr_data[1535:1024]),
    .wr_valid     (wr_valid[3]),
    .wr_treg      (wr_treg[11:9]),
    .wr_col       (wr_col[3]),
    .wr_index     (wr_index[15:12]),
    .wr_esize     (wr_esize[7:6]),
    .wr_count     (wr_count[27:21]),
    .wr_data      (wr_data[2047:1536]),
    .trf_valid    (trf_valid[3]),
    .trf_data     (trf_data[511:384]),
    .st_valid     (st_valid[3]),
    .st_data      (st_data[511:384]),
    .st_be        (st_be[63:48]),
    .st_slice     (st_slice[7:6]),
    .st_half      (st_half[3]),
    .st_last      (st_last[3])
  );

  tlsu_part u_part4 (
    .clk_core     (clk_core),
    .rst_core_n   (part_rst_n[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (part_scan_out[19:16]),
    .ret_valid    (ret_valid[4]),
    .ret_slot     (ret_slot[13:7]),
    .ret_fault    (ret_fault[1]),
    .ret_data     (ret_data[1023:512]),
    .ret_stray    (ret_stray[4]),
    .cmd_valid    (cmd_valid[4]),
    .cmd_entry    (cmd_entry[29:24]),
    .cmd_store    (cmd_store[4]),
    .cmd_transpose(cmd_transpose[4]),
    .cmd_tile     (cmd_tile[19:16]),
    .cmd_row      (cmd_row[19:16]),
    .cmd_treg     (cmd_treg[14:12]),
    .cmd_esize    (cmd_esize[9:8]),
    .cmd_offset   (cmd_offset[29:24]),
    .cmd_bytes    (cmd_bytes[34:28]),
    .done_valid   (done_valid[4]),
    .done_entry   (done_entry[29:24]),
    .done_tile    (done_tile[19:16]),
    .done_row     (done_row[19:16]),
    .done_fault   (done_fault[4]),
    .wr_in_valid  (1'b0),
    .wr_in_treg   ('0),
    .wr_in_col    (1'b0),
    .wr_in_index  ('0),
    .wr_in_esize  ('0),
    .wr_in_count  ('0),
    .wr_in_data   ('0),
    .wr_valid     (wr_valid[4]),
    .wr_treg      (wr_treg[14:12]),
    .wr_col       (wr_col[4]),
    .wr_index     (wr_index[19:16]),
    .wr_esize     (wr_esize[9:8]),
    .wr_count     (wr_count[34:28]),
    .wr_data      (wr_data[2559:2048]),
    .trf_valid    (trf_valid[4]),
    .trf_data     (trf_data[639:512]),
    .st_valid     (st_valid[4]),
    .st_data      (st_data[639:512]),
    .st_be        (st_be[79:64]),
    .st_slice     (st_slice[9:8]),
    .st_half      (st_half[4]),
    .st_last      (st_last[4])
  );

  tlsu_part u_part5 (
    .clk_core     (clk_core),
    .rst_core_n   (part_rst_n[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (part_scan_out[23:20]),
    .ret_valid    (ret_valid[5]),
    .ret_slot     (ret_slot[13:7]),
    .ret_fault    (ret_fault[1]),
    .ret_data     (ret_data[1023:512]),
    .ret_stray    (ret_stray[5]),
    .cmd_valid    (cmd_valid[5]),
    .cmd_entry    (cmd_entry[35:30]),
    .cmd_store    (cmd_store[5]),
    .cmd_transpose(cmd_transpose[5]),
    .cmd_tile     (cmd_tile[23:20]),
    .cmd_row      (cmd_row[23:20]),
    .cmd_treg     (cmd_treg[17:15]),
    .cmd_esize    (cmd_esize[11:10]),
    .cmd_offset   (cmd_offset[35:30]),
    .cmd_bytes    (cmd_bytes[41:35]),
    .done_valid   (done_valid[5]),
    .done_entry   (done_entry[35:30]),
    .done_tile    (done_tile[23:20]),
    .done_row     (done_row[23:20]),
    .done_fault   (done_fault[5]),
    .wr_in_valid  (wr_valid[4]),
    .wr_in_treg   (wr_treg[14:12]),
    .wr_in_col    (wr_col[4]),
    .wr_in_index  (wr_index[19:16]),
    .wr_in_esize  (wr_esize[9:8]),
    .wr_in_count  (wr_count[34:28]),
    .wr_in_data   (wr_data[2559:2048]),
    .wr_valid     (wr_valid[5]),
    .wr_treg      (wr_treg[17:15]),
    .wr_col       (wr_col[5]),
    .wr_index     (wr_index[23:20]),
    .wr_esize     (wr_esize[11:10]),
    .wr_count     (wr_count[41:35]),
    .wr_data      (wr_data[3071:2560]),
    .trf_valid    (trf_valid[5]),
    .trf_data     (trf_data[767:640]),
    .st_valid     (st_valid[5]),
    .st_data      (st_data[767:640]),
    .st_be        (st_be[95:80]),
    .st_slice     (st_slice[11:10]),
    .st_half      (st_half[5]),
    .st_last      (st_last[5])
  );

  tlsu_part u_part6 (
    .clk_core     (clk_core),
    .rst_core_n   (part_rst_n[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (part_scan_out[27:24]),
    .ret_valid    (ret_valid[6]),
    .ret_slot     (ret_slot[13:7]),
    .ret_fault    (ret_fault[1]),
    .ret_data     (ret_data[1023:512]),
    .ret_stray    (ret_stray[6]),
    .cmd_valid    (cmd_valid[6]),
    .cmd_entry    (cmd_entry[41:36]),
    .cmd_store    (cmd_store[6]),
    .cmd_transpose(cmd_transpose[6]),
    .cmd_tile     (cmd_tile[27:24]),
    .cmd_row      (cmd_row[27:24]),
    .cmd_treg     (cmd_treg[20:18]),
    .cmd_esize    (cmd_esize[13:12]),
    .cmd_offset   (cmd_offset[41:36]),
    .cmd_bytes    (cmd_bytes[48:42]),
    .done_valid   (done_valid[6]),
    .done_entry   (done_entry[41:36]),
    .done_tile    (done_tile[27:24]),
    .done_row     (done_row[27:24]),
    .done_fault   (done_fault[6]),
    .wr_in_valid  (wr_valid[5]),
    .wr_in_treg   (wr_treg[17:15]),
    .wr_in_col    (wr_col[5]),
    .wr_in_index  (wr_index[23:20]),
    .wr_in_esize  (wr_esize[11:10]),
    .wr_in_count  (wr_count[41:35]),
    .wr_in_data   (wr_data[3071:2560]),
    .wr_valid     (wr_valid[6]),
    .wr_treg      (wr_treg[20:18]),
    .wr_col       (wr_col[6]),
    .wr_index     (wr_index[27:24]),
    .wr_esize     (wr_esize[13:12]),
    .wr_count     (wr_count[48:42]),
    .wr_data      (wr_data[3583:3072]),
    .trf_valid    (trf_valid[6]),
    .trf_data     (trf_data[895:768]),
    .st_valid     (st_valid[6]),
    .st_data      (st_data[895:768]),
    .st_be        (st_be[111:96]),
    .st_slice     (st_slice[13:12]),
    .st_half      (st_half[6]),
    .st_last      (st_last[6])
  );

  tlsu_part u_part7 (
    .clk_core     (clk_core),
    .rst_core_n   (part_rst_n[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (part_scan_out[31:28]),
    .ret_valid    (ret_valid[7]),
    .ret_slot     (ret_slot[13:7]),
    .ret_fault    (ret_fault[1]),
    .ret_data     (ret_data[1023:512]),
    .ret_stray    (ret_stray[7]),
    .cmd_valid    (cmd_valid[7]),
    .cmd_entry    (cmd_entry[47:42]),
    .cmd_store    (cmd_store[7]),
    .cmd_transpose(cmd_transpose[7]),
    .cmd_tile     (cmd_tile[31:28]),
    .cmd_row      (cmd_row[31:28]),
    .cmd_treg     (cmd_treg[23:21]),
    .cmd_esize    (cmd_esize[15:14]),
    .cmd_offset   (cmd_offset[47:42]),
    .cmd_bytes    (cmd_bytes[55:49]),
    .done_valid   (done_valid[7]),
    .done_entry   (done_entry[47:42]),
    .done_tile    (done_tile[31:28]),
    .done_row     (done_row[31:28]),
    .done_fault   (done_fault[7]),
    .wr_in_valid  (wr_valid[6]),
    .wr_in_treg   (wr_treg[20:18]),
    .wr_in_col    (wr_col[6]),
    .wr_in_index  (wr_index[27:24]),
    .wr_in_esize  (wr_esize[13:12]),
    .wr_in_count  (wr_count[48:42]),
    .wr_in_data   (wr_data[3583:3072]),
    .wr_valid     (wr_valid[7]),
    .wr_treg      (wr_treg[23:21]),
    .wr_col       (wr_col[7]),
    .wr_index     (wr_index[31:28]),
    .wr_esize     (wr_esize[15:14]),
    .wr_count     (wr_count[55:49]),
    .wr_data      (wr_data[4095:3584]),
    .trf_valid    (trf_valid[7]),
    .trf_data     (trf_data[1023:896]),
    .st_valid     (st_valid[7]),
    .st_data      (st_data[1023:896]),
    .st_be        (st_be[127:112]),
    .st_slice     (st_slice[15:14]),
    .st_half      (st_half[7]),
    .st_last      (st_last[7])
  );

endmodule
