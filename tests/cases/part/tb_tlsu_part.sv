module tb_tlsu_part;

  parameter int ROB_ENTRIES = 32;
  parameter int LOAD_CYCLES = 3000;
  parameter int STORE_TILES = 150;
  parameter int SEED = 1;

  logic         clk_core = 1'b0;
  logic         rst_core_n;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         ret_valid;
  logic [6:0]   ret_slot;
  logic         ret_fault;
  logic [511:0] ret_data;
  logic         ret_stray;
  logic         cmd_valid;
  logic [5:0]   cmd_entry;
  logic         cmd_store;
  logic         cmd_transpose;
  logic [3:0]   cmd_tile;
  logic [3:0]   cmd_row;
  logic [2:0]   cmd_treg;
  logic [1:0]   cmd_esize;
  logic [5:0]   cmd_offset;
  logic [6:0]   cmd_bytes;
  logic         done_valid;
  logic [5:0]   done_entry;
  logic [3:0]   done_tile;
  logic [3:0]   done_row;
  logic         done_fault;
  logic         wr_in_valid;
  logic [2:0]   wr_in_treg;
  logic         wr_in_col;
  logic [3:0]   wr_in_index;
  logic [1:0]   wr_in_esize;
  logic [6:0]   wr_in_count;
  logic [511:0] wr_in_data;
  logic         wr_valid;
  logic [2:0]   wr_treg;
  logic         wr_col;
  logic [3:0]   wr_index;
  logic [1:0]   wr_esize;
  logic [6:0]   wr_count;
  logic [511:0] wr_data;
  logic         trf_valid;
  logic [127:0] trf_data;
  logic         st_valid;
  logic [127:0] st_data;
  logic [15:0]  st_be;
  logic [1:0]   st_slice;
  logic         st_half;
  logic         st_last;

  tlsu_part #(.ROB_ENTRIES(ROB_ENTRIES)) dut (.*);

  always #1 clk_core = ~clk_core;

  // reference state

  typedef struct packed {
    bit          busy;
    bit [3:0]    tile;
    bit [3:0]    row;
    bit [2:0]    treg;
    bit [1:0]    esize;
    bit          transpose;
    bit [5:0]    offset;
    bit [6:0]    bytes;
    bit          two;
    bit [1023:0] pair;
    bit [1:0]    sent;
    bit          fault;
    int          ready;
  } entry_t;

  typedef struct packed {
    bit         write;
    bit [5:0]   entry;
    bit [3:0]   tile;
    bit [3:0]   row;
    bit [2:0]   treg;
    bit         transpose;
    bit [1:0]   esize;
    bit [6:0]   bytes;
    bit [511:0] data;
    bit [63:0]  mask;
  } write_t;

  typedef struct packed {
    bit [127:0] data;
    bit [15:0]  be;
    bit [1:0]   slice;
    bit         half;
    bit         last;
    int         due;
  } slice_t;

  entry_t entries [64];
  write_t load_expect [int];
  bit     stray_expect [int];
  slice_t store_expect [$];
  write_t chain_expect [int];

  int cycle = 0;
  int checks = 0;
  int errors = 0;
  int rows_written = 0;
  int rows_faulted = 0;
  int strays = 0;
  int store_slices = 0;
  int chain_writes = 0;
  bit reset_seen = 1'b0;

  // +chain_collide sends a chain write in the cycle of each own write, and
  // +chain_stale leaves the chain's fields set between its writes
  bit chain_collide = $test$plusargs("chain_collide");
  bit chain_stale = $test$plusargs("chain_stale");

  function automatic bit [511:0] random_line();
    bit [511:0] line;
    for (int word = 0; word < 16; word++) begin
      line[32*word +: 32] = $urandom();
    end
    return line;
  endfunction

  function automatic write_t expected_write(int entry);
    write_t expect_row;
    bit [7:0] row_bytes [64];
    int width;
    expect_row = '0;
    expect_row.write = !entries[entry].fault;
    expect_row.entry = 6'(entry);
    expect_row.tile = entries[entry].tile;
    expect_row.row = entries[entry].row;
    expect_row.treg = entries[entry].treg;
    expect_row.transpose = entries[entry].transpose;
    expect_row.esize = entries[entry].esize;
    expect_row.bytes = entries[entry].bytes;
    for (int position = 0; position < 64; position++) begin
      row_bytes[position] = entries[entry].pair[8*(entries[entry].offset + position) +: 8];
    end
    width = 1 << entries[entry].esize;
    for (int position = 0; position < entries[entry].bytes; position++) begin
      int target;
      target = entries[entry].transpose ? 4 * (position / width) + position % width : position;
      expect_row.data[8*target +: 8] = row_bytes[position];
      expect_row.mask[target] = 1'b1;
    end
    return expect_row;
  endfunction

  function automatic bit [511:0] byte_mask(bit [63:0] mask);
    bit [511:0] bits;
    for (int position = 0; position < 64; position++) begin
      bits[8*position +: 8] = {8{mask[position]}};
    end
    return bits;
  endfunction

  task automatic fail(string what);
    errors++;
    $error("cycle %0d: %s", cycle, what);
  endtask

  // output checks, once per cycle at the falling edge

  task automatic check_outputs();
    if ($isunknown({wr_valid, done_valid, st_valid, ret_stray})) begin
      if (reset_seen) begin
        fail("control output unknown");
      end
      return;
    end
    checks++;
    if (ret_stray !== stray_expect.exists(cycle)) begin
      fail($sformatf("ret_stray %0b", ret_stray));
    end
    if (ret_stray) begin
      strays++;
    end
    stray_expect.delete(cycle);
    if (load_expect.exists(cycle)) begin
      write_t expect_row;
      expect_row = load_expect[cycle];
      load_expect.delete(cycle);
      if (!done_valid || done_entry !== expect_row.entry || done_tile !== expect_row.tile || done_row !== expect_row.row || done_fault !== !expect_row.write) begin
        fail($sformatf("done of entry %0d wrong: valid %0b entry %0d tile %0d row %0d fault %0b", expect_row.entry, done_valid, done_entry, done_tile, done_row, done_fault));
      end
      if (wr_valid !== expect_row.write) begin
        fail($sformatf("wr_valid %0b for entry %0d", wr_valid, expect_row.entry));
      end else if (wr_valid) begin
        rows_written++;
        if (wr_treg !== expect_row.treg || wr_col !== expect_row.transpose || wr_index !== expect_row.row || wr_esize !== expect_row.esize || wr_count !== expect_row.bytes) begin
          fail($sformatf("write fields of entry %0d", expect_row.entry));
        end
        if (((wr_data ^ expect_row.data) & byte_mask(expect_row.mask)) !== '0) begin
          fail($sformatf("write data of entry %0d", expect_row.entry));
        end
      end else begin
        rows_faulted++;
      end
      entries[expect_row.entry].busy = 1'b0;
    end else if (chain_expect.exists(cycle)) begin
      write_t expect_row;
      expect_row = chain_expect[cycle];
      if (done_valid) begin
        fail("unexpected done");
      end
      if (wr_valid !== 1'b1 || wr_treg !== expect_row.treg || wr_col !== expect_row.transpose || wr_index !== expect_row.row
          || wr_esize !== expect_row.esize || wr_count !== expect_row.bytes || wr_data !== expect_row.data) begin
        fail("chain write not passed through");
      end
      chain_writes++;
    end else if (wr_valid || done_valid) begin
      fail("unexpected write or done");
    end
    chain_expect.delete(cycle);
    if (st_valid) begin
      slice_t expect_slice;
      if (store_expect.size() == 0) begin
        fail("unexpected store slice");
      end else begin
        expect_slice = store_expect.pop_front();
        store_slices++;
        if (st_be !== expect_slice.be || st_slice !== expect_slice.slice || st_half !== expect_slice.half || st_last !== expect_slice.last) begin
          fail($sformatf("store slice %0d.%0d control", expect_slice.half, expect_slice.slice));
        end
        for (int position = 0; position < 16; position++) begin
          if (expect_slice.be[position] && st_data[8*position +: 8] !== expect_slice.data[8*position +: 8]) begin
            fail($sformatf("store slice %0d.%0d byte %0d", expect_slice.half, expect_slice.slice, position));
          end
        end
        if (expect_slice.due >= 0 && expect_slice.due != cycle) begin
          fail($sformatf("store slice %0d.%0d late, due in cycle %0d", expect_slice.half, expect_slice.slice, expect_slice.due));
        end
      end
    end
  endtask

  task automatic idle_inputs();
    ret_valid = 1'b0;
    ret_slot = 7'($urandom());
    ret_fault = 1'($urandom());
    ret_data = random_line();
    cmd_valid = 1'b0;
    cmd_entry = 6'($urandom());
    cmd_store = 1'($urandom());
    cmd_transpose = 1'($urandom());
    cmd_tile = 4'($urandom());
    cmd_row = 4'($urandom());
    cmd_treg = 3'($urandom());
    cmd_esize = 2'($urandom());
    cmd_offset = 6'($urandom());
    cmd_bytes = 7'($urandom());
    trf_valid = 1'b0;
    trf_data = {$urandom(), $urandom(), $urandom(), $urandom()};
    chain_inputs();
  endtask

  // writes of the partitions to the west, in cycles without an own write.
  // they come from registers in those partitions, so the pins change just
  // after the rising edge, together with the own write.
  write_t chain_next;
  bit     chain_next_valid;
  bit     chain_next_stale;

  always @(posedge clk_core) begin
    {wr_in_valid, wr_in_treg, wr_in_col, wr_in_index, wr_in_esize, wr_in_count, wr_in_data} <= '0;
    if (chain_next_stale) begin
      wr_in_data <= random_line();
    end
    if (chain_next_valid) begin
      wr_in_valid <= 1'b1;
      wr_in_treg <= chain_next.treg;
      wr_in_col <= chain_next.transpose;
      wr_in_index <= chain_next.row;
      wr_in_esize <= chain_next.esize;
      wr_in_count <= chain_next.bytes;
      wr_in_data <= chain_next.data;
    end
  end

  task automatic chain_inputs();
    bit own;
    own = load_expect.exists(cycle + 1) && load_expect[cycle + 1].write;
    chain_next_stale = chain_stale;
    chain_next_valid = chain_collide ? own : !load_expect.exists(cycle + 1) && $urandom_range(0, 7) == 0;
    if (!chain_next_valid) begin
      return;
    end
    chain_next = '0;
    chain_next.treg = 3'($urandom());
    chain_next.transpose = 1'($urandom());
    chain_next.row = 4'($urandom());
    chain_next.esize = 2'($urandom());
    chain_next.bytes = 7'($urandom());
    chain_next.data = random_line();
    if (!own) begin
      chain_expect[cycle + 1] = chain_next;
    end
  endtask

  task automatic next_cycle();
    @(negedge clk_core);
    cycle++;
    check_outputs();
    idle_inputs();
  endtask

  // load traffic

  function automatic int count_busy();
    int total = 0;
    for (int entry = 0; entry < ROB_ENTRIES; entry++) begin
      total += entries[entry].busy;
    end
    return total;
  endfunction

  task automatic load_command(int entry);
    entry_t row;
    row = '0;
    row.busy = 1'b1;
    row.tile = 4'($urandom());
    row.row = 4'($urandom());
    row.treg = 3'($urandom());
    row.transpose = $urandom_range(0, 3) == 0;
    row.esize = 2'($urandom_range(0, 2));
    row.offset = $urandom_range(0, 7) == 0 ? 6'd0 : 6'($urandom());
    row.bytes = row.transpose ? 7'($urandom_range(1, 16 << row.esize)) : 7'($urandom_range(1, 64));
    row.two = row.offset + row.bytes > 64;
    row.pair = {random_line(), random_line()};
    row.sent = row.two ? 2'b00 : 2'b10;
    row.ready = cycle + $urandom_range(1, 6);
    entries[entry] = row;
    cmd_valid = 1'b1;
    cmd_store = 1'b0;
    cmd_entry = 6'(entry);
    cmd_transpose = row.transpose;
    cmd_tile = row.tile;
    cmd_row = row.row;
    cmd_treg = row.treg;
    cmd_esize = row.esize;
    cmd_offset = row.offset;
    cmd_bytes = row.bytes;
  endtask

  task automatic load_return(int entry, int half);
    ret_valid = 1'b1;
    ret_slot = {6'(entry), 1'(half)};
    ret_fault = $urandom_range(0, 31) == 0;
    ret_data = entries[entry].pair[512*half +: 512];
    entries[entry].fault |= ret_fault;
    entries[entry].sent[half] = 1'b1;
    if (entries[entry].sent == 2'b11) begin
      load_expect[cycle + 6] = expected_write(entry);
    end
  endtask

  task automatic stray_return(int slot);
    ret_valid = 1'b1;
    ret_slot = 7'(slot);
    ret_fault = 1'($urandom());
    ret_data = random_line();
    stray_expect[cycle + 2] = 1'b1;
  endtask

  task automatic load_cycle(bit allow_commands);
    int commanded = -1;
    int candidates [$];
    if (allow_commands && count_busy() < ROB_ENTRIES && $urandom_range(0, 3) != 0) begin
      int entry;
      do begin
        entry = $urandom_range(0, ROB_ENTRIES - 1);
      end while (entries[entry].busy);
      load_command(entry);
      commanded = entry;
    end
    for (int entry = 0; entry < ROB_ENTRIES; entry++) begin
      if (entries[entry].busy && entry != commanded && entries[entry].ready <= cycle && entries[entry].sent != 2'b11) begin
        candidates.push_back(entry);
      end
    end
    if ($urandom_range(0, 39) == 0) begin
      int slot;
      slot = $urandom_range(0, 127);
      if (slot / 2 != commanded && (slot / 2 >= ROB_ENTRIES || !entries[slot / 2].busy || entries[slot / 2].sent[slot % 2])) begin
        stray_return(slot);
      end
    end else if (candidates.size() != 0 && $urandom_range(0, 4) != 0) begin
      int entry;
      int half;
      entry = candidates[$urandom_range(0, candidates.size() - 1)];
      half = entries[entry].sent[0] ? 1 : entries[entry].sent[1] ? 0 : int'($urandom_range(0, 1));
      load_return(entry, half);
    end
  endtask

  task automatic load_drain();
    int wait_cycles = 0;
    while (count_busy() != 0 && wait_cycles < 5000) begin
      next_cycle();
      load_cycle(1'b0);
      wait_cycles++;
    end
    repeat (4) begin
      next_cycle();
    end
    if (count_busy() != 0 || load_expect.size() != 0) begin
      fail("load rows left over");
    end
  endtask

  // store traffic: one or two rows of a tile, the next tile once both are out

  task automatic store_tile();
    int rows;
    bit [511:0] row_data [2];
    bit [5:0] offsets [2];
    bit [6:0] counts [2];
    int command_at [2];
    int slice_at [8];
    int start;
    int last;
    int wait_cycles;
    rows = $urandom_range(1, 2);
    start = cycle + 1;
    last = start;
    for (int slice = 0; slice < 4 * rows; slice++) begin
      last += $urandom_range(0, 3) == 0 ? $urandom_range(2, 4) : 1;
      slice_at[slice] = last;
    end
    command_at[0] = start;
    command_at[1] = rows == 2 ? $urandom_range(start + 1, slice_at[4] - 1) : start;
    for (int row = 0; row < rows; row++) begin
      bit [1023:0] pair;
      bit [127:0] enables;
      int halves;
      offsets[row] = $urandom_range(0, 3) == 0 ? 6'(16 * $urandom_range(0, 3)) : 6'($urandom());
      counts[row] = 7'($urandom_range(1, 64));
      row_data[row] = random_line();
      pair = '0;
      enables = '0;
      for (int position = 0; position < counts[row]; position++) begin
        pair[8*(offsets[row] + position) +: 8] = row_data[row][8*position +: 8];
        enables[offsets[row] + position] = 1'b1;
      end
      halves = offsets[row] + counts[row] > 64 ? 2 : 1;
      for (int half = 0; half < halves; half++) begin
        for (int slice = 0; slice < 4; slice++) begin
          slice_t expect_slice;
          expect_slice.data = pair[512*half + 128*slice +: 128];
          expect_slice.be = enables[64*half + 16*slice +: 16];
          expect_slice.slice = 2'(slice);
          expect_slice.half = 1'(half);
          expect_slice.last = half == halves - 1 && slice == 3;
          expect_slice.due = row == 0 && half == 0 ? slice_at[slice] + 2 : -1;
          store_expect.push_back(expect_slice);
        end
      end
    end
    while (cycle < slice_at[4 * rows - 1]) begin
      next_cycle();
      for (int row = 0; row < rows; row++) begin
        if (command_at[row] == cycle) begin
          cmd_valid = 1'b1;
          cmd_store = 1'b1;
          cmd_offset = offsets[row];
          cmd_bytes = counts[row];
        end
      end
      for (int slice = 0; slice < 4 * rows; slice++) begin
        if (slice_at[slice] == cycle) begin
          trf_valid = 1'b1;
          trf_data = row_data[slice / 4][128*(slice % 4) +: 128];
        end
      end
    end
    wait_cycles = 0;
    while (store_expect.size() != 0 && wait_cycles < 40) begin
      next_cycle();
      wait_cycles++;
    end
    if (store_expect.size() != 0) begin
      fail($sformatf("%0d store slices missing", store_expect.size()));
      store_expect.delete();
    end
    repeat ($urandom_range(1, 4)) begin
      next_cycle();
    end
  endtask

  // reset in the middle of traffic

  task automatic core_reset(int length);
    int stale [$];
    rst_core_n = 1'b0;
    for (int step = 0; step < length; step++) begin
      next_cycle();
      rst_core_n = 1'b0;
      if (step == 0) begin
        // outputs stay live for one more cycle while the reset is registered
        foreach (load_expect[due]) begin
          if (due > cycle) begin
            stale.push_back(due);
          end
        end
        foreach (stale[index]) begin
          load_expect.delete(stale[index]);
        end
        stale.delete();
        foreach (stray_expect[due]) begin
          if (due > cycle) begin
            stale.push_back(due);
          end
        end
        foreach (stale[index]) begin
          stray_expect.delete(stale[index]);
        end
        for (int entry = 0; entry < 64; entry++) begin
          entries[entry].busy = 1'b0;
        end
      end
    end
    next_cycle();
    rst_core_n = 1'b1;
  endtask

  initial begin
    void'($urandom(SEED));
    scan_en = 1'b0;
    scan_in = 4'd0;
    rst_core_n = 1'b0;
    idle_inputs();
    for (int entry = 0; entry < 64; entry++) begin
      entries[entry] = '0;
    end
    repeat (3) begin
      next_cycle();
    end
    reset_seen = 1'b1;
    core_reset(6);

    for (int step = 0; step < LOAD_CYCLES; step++) begin
      next_cycle();
      load_cycle(1'b1);
    end
    load_drain();

    for (int tile = 0; tile < STORE_TILES; tile++) begin
      store_tile();
    end

    for (int step = 0; step < LOAD_CYCLES / 2; step++) begin
      next_cycle();
      load_cycle(1'b1);
    end
    core_reset(8);
    for (int step = 0; step < LOAD_CYCLES / 2; step++) begin
      next_cycle();
      load_cycle(1'b1);
    end
    load_drain();

    if (scan_out !== 4'd0) begin
      fail("scan_out not zero");
    end
    $display("part unit test: %0d rows written, %0d faulted, %0d strays, %0d store slices, %0d chain writes passed",
             rows_written, rows_faulted, strays, store_slices, chain_writes);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "part unit test failed");
    end
    $finish;
  end

endmodule
