  // stimulus

  task automatic random_load(bit transpose, output tlsu_desc desc);
    int treg = core.free_treg(model);
    while (treg < 0) begin
      @(negedge clk_core);
      treg = core.free_treg(model);
    end
    desc = gen.load(transpose, treg);
  endtask

  task automatic random_store(output tlsu_desc desc);
    int treg = core.free_treg(model, 1);
    while (treg < 0) begin
      @(negedge clk_core);
      treg = core.free_treg(model, 1);
    end
    desc = gen.store(treg);
  endtask

  task automatic send_random(int count, int store_percent, int transpose_percent, int error_percent, int fault_percent = 0);
    int sent = 0;
    while (sent < count) begin
      tlsu_desc desc;
      int kind = $urandom_range(99, 0);
      if (kind < error_percent) desc = gen.error(-1);
      else if (kind < error_percent + store_percent) random_store(desc);
      else random_load(kind < error_percent + store_percent + transpose_percent, desc);
      if (!desc.is_error()) add_faults(desc, fault_percent);
      if (sb_random && !desc.is_error()) begin
        sb_candidates.push_back(gen.some_line(desc));
        if (sb_candidates.size() > 24) void'(sb_candidates.pop_front());
      end
      send(desc);
      sent++;
    end
  endtask

  function automatic void add_faults(tlsu_desc desc, int percent);
    if (!chance(percent)) return;
    if (desc.op == OP_STORE) store_fault_lines[gen.some_line(desc)] = 1;
    else load_fault_lines[gen.some_line(desc)] = 1;
    if (chance(30)) begin
      if (desc.op == OP_STORE) store_fault_lines[gen.some_line(desc)] = 1;
      else load_fault_lines[gen.some_line(desc)] = 1;
    end
  endfunction

  task automatic wait_accepted(tlsu_desc desc, int limit = 2000);
    int waited = 0;
    while (core.holds(desc) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (core.holds(desc)) fail($sformatf("descriptor tag %0d not accepted", desc.tag));
  endtask

  task automatic wait_done(tlsu_desc desc, int limit = 5000);
    int waited = 0;
    wait_accepted(desc);
    while (in_flight(desc) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (in_flight(desc)) fail($sformatf("tag %0d did not complete in %0d cycles", desc.tag, limit));
  endtask

  function automatic bit in_flight(tlsu_desc desc);
    tlsu_tile tile = model.find_tag(desc.tag);
    return tile != null && tile.desc == desc;
  endfunction

  // a tile has started once a line request of it is offered, or a TRF read of a store row is seen
  function automatic bit has_started(tlsu_desc desc);
    tlsu_tile tile = model.find_tag(desc.tag);
    if (tile == null || tile.desc != desc) return !core.holds(desc);
    return tile.started;
  endfunction

  // the tile still holds younger tiles of its range
  function automatic bit fencing(tlsu_desc desc);
    tlsu_tile tile = model.find_tag(desc.tag);
    return tile != null && tile.desc == desc && !tile.complete_for_fence();
  endfunction

  task automatic expect_overtake(tlsu_desc older, tlsu_desc younger, string what, int limit = 2000);
    int waited = 0;
    wait_accepted(younger);
    while (fencing(older) && !has_started(younger) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (!has_started(younger) || !fencing(older))
      fail($sformatf("%s: tag %0d did not start while the older tag %0d of another range was in flight",
                     what, younger.tag, older.tag));
  endtask

  // a store waits until an older load has written its rows, a load until an older store is acknowledged
  function automatic bit holds(tlsu_desc older, tlsu_desc younger);
    if (older.op != OP_STORE && younger.op == OP_STORE) return in_flight(older);
    return fencing(older);
  endfunction

  task automatic expect_held(tlsu_desc older, tlsu_desc younger, string what, int limit = 3000);
    int waited = 0;
    wait_accepted(younger);
    if (!holds(older, younger)) fail($sformatf("%s: tag %0d was not in flight when tag %0d was accepted", what, older.tag, younger.tag));
    while (holds(older, younger) && waited < limit) begin
      if (has_started(younger)) begin
        fail($sformatf("%s: tag %0d started while the older tag %0d of its range was in flight", what, younger.tag, older.tag));
        break;
      end
      @(negedge clk_core);
      waited++;
    end
  endtask

  function automatic bit uses_partition(tlsu_desc desc, int part);
    for (int r = 0; r < int'(desc.rows); r++)
      if (model.partition_of(r) == part) return 1;
    return 0;
  endfunction

  // L1D answers the older tile late, except in the partitions of a spared store, which waits for the load rows there
  function automatic void delay_answers(tlsu_desc desc, int cycles, tlsu_desc spared = null);
    for (int r = 0; r < int'(desc.rows); r++) begin
      if (spared != null && uses_partition(spared, model.partition_of(r))) continue;
      for (int h = 0; h < desc.line_count(r); h++)
        if (desc.op == OP_STORE) ack_delay_lines[desc.row_line(r, h)] = cycles;
        else return_delay_lines[desc.row_line(r, h)] = cycles;
    end
  endfunction

  // younger tiles may pass the waiting rows of a store of overlapping rows but need not, so only its last row is answered late
  function automatic void delay_last_row(tlsu_desc desc, int cycles);
    int last = int'(desc.rows) - 1;
    for (int h = 0; h < desc.line_count(last); h++) ack_delay_lines[desc.row_line(last, h)] = cycles;
  endfunction

  // a load and a store of one tile register are held as if their ranges overlapped
  task automatic range_case(tlsu_desc older, tlsu_desc younger, bit held, string what);
    bit register_pair = older.treg == younger.treg && (older.op == OP_STORE) != (younger.op == OP_STORE);
    if ((older.overlaps(younger) || register_pair) != held) fail($sformatf("%s: bench built a case that is %s", what, held ? "free" : "held"));
    if (older.op != OP_STORE && younger.op == OP_STORE) delay_answers(older, 200, younger);
    else delay_answers(older, 200);
    send(older);
    send(younger);
    if (held) expect_held(older, younger, what);
    else expect_overtake(older, younger, what);
    wait_idle();
    ack_delay_lines.delete();
    return_delay_lines.delete();
  endtask

  task automatic check_counters();
    bit [31:0] value;
    wait_cycles(30);
    apb_check(REG_TILES, 32'(model.tiles_done));
    apb_read(REG_LINES, value);
    if (value != 32'(model.lines_counted))
      fail($sformatf("LINES reads %0d, expected %0d with %0d dropped returns", value, model.lines_counted, strays_sent));
    apb_check(REG_STATUS, 0, 32'h3);
  endtask

  task automatic check_fault_registers(bit [5:0] tag, int row, bit store);
    apb_check(REG_STATUS, 32'h3, 32'h3);
    apb_check(REG_FAULT_INFO, {1'b1, 18'd0, store, 4'(row), 2'd0, tag});
    if (core_replay_ready !== 1'b1) fail("core_replay_ready low while a fault is unanswered");
  endtask

  function automatic void fault_is(bit [5:0] tag, int row, bit store);
    if (fault_pending && (fault_pending_tag != tag || fault_pending_row != row || fault_pending_store != store))
      fail($sformatf("fault reported for tag %0d row %0d store %0d, expected tag %0d row %0d store %0d",
                     fault_pending_tag, fault_pending_row, fault_pending_store, tag, row, store));
  endfunction

  task automatic expect_fault(bit [5:0] tag, int row, bit store);
    wait_fault();
    fault_is(tag, row, store);
  endtask

  // for a faulted tile that is the oldest live tile
  function automatic void report_in_time(tlsu_desc desc, string what);
    tlsu_tile tile = model.find_tag(desc.tag);
    int delay = tile == null ? -1 : fault_pending_cycle - tile.last_activity();
    if (delay < 0 || delay > FAULT_AFTER_LAST)
      fail($sformatf("%s: fault of tag %0d reported %0d cycles after its last return, expected at most %0d",
                     what, desc.tag, delay, FAULT_AFTER_LAST));
  endfunction

  task automatic core_reset_pulse(int cycles);
    @(negedge clk_core);
    rst_core_n = 0;
    wait_cycles(cycles);
    rst_core_n = 1;
  endtask

  // L1D, reset by the same pin, returns and acknowledges lines of any tag while it is low, and the core offers
  // a descriptor in the first cycle after it
  task automatic core_reset_then_offer(int cycles, tlsu_desc desc);
    int tag = core.free_tag();
    if (!core.empty() || tag < 0) fail("core port busy at the core reset");
    @(negedge clk_core);
    rst_core_n = 0;
    reset_noise = 1;
    l1d_ret_valid = noise[1:0];
    l1d_st_ack_valid = noise[3:2];
    wait_cycles(cycles);
    rst_core_n = 1;
    reset_noise = 0;
    l1d_ret_valid = 0;
    l1d_st_ack_valid = 0;
    core.reserve(desc, tag, 1);
    core.presented = core.waiting.pop_front();
    core.presenting = 1;
    core_desc_valid = 1;
    core_desc_op = desc.op;
    core_desc_base = desc.base;
    core_desc_stride = desc.stride;
    core_desc_rows = desc.rows;
    core_desc_bytes = desc.bytes;
    core_desc_esize = desc.esize;
    core_desc_treg = desc.treg;
    core_desc_tag = desc.tag;
  endtask

  function automatic void check_reset_ready(string what);
    if (first_ready_after_reset >= 0 && first_ready_after_reset <= RESET_CLOSED)
      fail($sformatf("descriptor accepted %0d cycles after %s", first_ready_after_reset, what));
  endfunction

  // runs

  task automatic test_workload();
    int unaligned_tiles = 96;
    int aligned_tiles = 128;
    int unaligned_stores = 48;
    int aligned_stores = 64;
    int mixed_tiles = 48;
    int k = 0;
    start_up();

    measure_start();
    while (k < unaligned_tiles) begin
      send(make_desc(OP_LOAD, gen.region + 48'(k * 2048 + 8), 128, 16, 64, 0, k % 8));
      k++;
    end
    wait_idle();
    measuring = 0;
    $display("FIGURE tile_cycles_unaligned %0.2f", real'(measure_last - measure_first + 1) / unaligned_tiles);
    if (measure_last - measure_first + 1 > 16 * unaligned_tiles)
      fail($sformatf("unaligned tiles took %0d cycles for %0d tiles", measure_last - measure_first + 1, unaligned_tiles));

    measure_start();
    k = 0;
    while (k < aligned_tiles) begin
      send(make_desc(OP_LOAD, gen.region + 48'(k * 1024 + 64 * 1024), 64, 16, 64, 0, k % 8));
      k++;
    end
    wait_idle();
    measuring = 0;
    $display("FIGURE tile_cycles_aligned %0.2f", real'(measure_last - measure_first + 1) / aligned_tiles);
    if (measure_last - measure_first + 1 > 8 * aligned_tiles)
      fail($sformatf("aligned tiles took %0d cycles for %0d tiles", measure_last - measure_first + 1, aligned_tiles));

    // disjoint store tiles back to back, measured on l1d_st
    measure_start(1);
    k = 0;
    while (k < unaligned_stores) begin
      send(make_desc(OP_STORE, gen.region + 48'(k * 2048 + 'h40000 + 8), 128, 16, 64, 0, k % 8));
      k++;
    end
    wait_idle();
    measuring = 0;
    $display("FIGURE store_tile_cycles_unaligned %0.2f", real'(measure_last - measure_first + 1) / unaligned_stores);
    if (measure_last - measure_first + 1 > 16 * unaligned_stores)
      fail($sformatf("unaligned store tiles took %0d cycles for %0d tiles", measure_last - measure_first + 1, unaligned_stores));

    measure_start(1);
    k = 0;
    while (k < aligned_stores) begin
      send(make_desc(OP_STORE, gen.region + 48'(k * 1024 + 'h60000), 64, 16, 64, 0, k % 8));
      k++;
    end
    wait_idle();
    measuring = 0;
    $display("FIGURE store_tile_cycles_aligned %0.2f", real'(measure_last - measure_first + 1) / aligned_stores);
    if (measure_last - measure_first + 1 > 8 * aligned_stores)
      fail($sformatf("aligned store tiles took %0d cycles for %0d tiles", measure_last - measure_first + 1, aligned_stores));

    // transposed loads and stores for the activity
    // the stores read tile registers 6 and 7, which no load here writes, because disjoint tiles run together
    k = 0;
    while (k < mixed_tiles) begin
      send(make_desc(OP_TRANSPOSE, gen.region + 48'(k * 1024 + 5), 96, 16, 16 << (k % 3), k % 3, k % 6));
      if (k % 4 == 3) send(make_desc(OP_STORE, gen.region + 48'(k * 2048 + 128 * 1024 + 24), 64, 16, 64, 0, 6 + k / 4 % 2));
      k++;
    end
    wait_idle();
    check_counters();
    $display("FIGURE return_latency_max %0d", latency_max);
  endtask

  task automatic test_transpose();
    int k = 0;
    start_up();

    // a partial last element of one-line rows, whose other bytes lie in no requested line
    send(make_desc(OP_TRANSPOSE, gen.region + 48'h3f, 128, 4, 1, 1, 0));
    send(make_desc(OP_TRANSPOSE, gen.region + 48'h103e, 128, 4, 2, 2, 1));
    send(make_desc(OP_TRANSPOSE, gen.region + 48'h203d, 128, 4, 3, 2, 2));
    send(make_desc(OP_TRANSPOSE, gen.region + 48'h303f, 128, 4, 1, 2, 3));
    send(make_desc(OP_TRANSPOSE, gen.region + 48'h4039, 128, 4, 7, 1, 4));
    wait_idle();

    traffic_random();
    send_random(70, 0, 45, 0);
    wait_idle();

    // short tiles back to back
    traffic_defaults();
    hit_min = 2;
    hit_max = 9;
    returns_in_order = 0;
    while (k < 48) begin
      send(make_desc(k % 3 == 2 ? OP_TRANSPOSE : OP_LOAD, gen.base(k % 2), gen.stride(48), $urandom_range(3, 1), 48, 2, k % 8));
      k++;
    end
    wait_idle();

    // every byte count of every element size, and of rows at every line offset
    hit_min = 2;
    hit_max = 6;
    k = 0;
    while (k < 112) begin
      int esize = k < 16 ? 0 : k < 48 ? 1 : 2;
      int bytes = k < 16 ? k + 1 : k < 48 ? k - 15 : k - 47;
      send(make_desc(OP_TRANSPOSE, gen.base(0) + 48'($urandom_range(63, 0)), 64, 2, bytes, esize, k % 8));
      k++;
    end
    wait_idle();
    k = 0;
    while (k < 64) begin
      send(make_desc(OP_LOAD, gen.region + 48'(k * 129), 64, 2, 64 - k, $urandom_range(2, 0), k % 8));
      k++;
    end
    wait_idle();

    // two-line rows with both lines back within a few cycles, in either order
    hit_min = 1;
    hit_max = 3;
    k = 0;
    while (k < 40) begin
      send(make_desc(k % 2 ? OP_TRANSPOSE : OP_LOAD, gen.region + 48'(k * 1100 + 40), 64 + 64 * (k % 3), 16, k % 2 ? 64 : 60, 2, k % 8));
      k++;
    end
    wait_idle();

    // rows r and r + 8 of one partition finish close together, each reading its first line back. at offset 4 the
    // array also gives the bytes of bank 0, which at offset 24 come from the bypass, and the longer delays there
    // bring the two reads into consecutive cycles
    hit_min = 6;
    hit_max = 6;
    returns_in_order = 1;
    k = 0;
    while (k < 12) begin
      tlsu_desc desc = make_desc(k % 2 ? OP_TRANSPOSE : OP_LOAD, gen.region + 48'(k * 4096 + 'h40000 + (k < 6 ? 24 : 4)), 128, 16, 64, 2, k % 8);
      for (int r = 0; r < 8; r++) return_delay_lines[desc.row_line(r, 1)] = 5 + k / 2;
      send(desc);
      wait_idle();
      return_delay_lines.delete();
      k++;
    end

    // every element size on the longest rows, out of order with misses
    traffic_random();
    k = 0;
    while (k < 18) begin
      int treg = core.free_treg(model);
      if (treg < 0) begin
        @(negedge clk_core);
        continue;
      end
      send(make_desc(OP_TRANSPOSE, gen.base(k % 2), k % 4 == 0 ? 0 : gen.stride(16 << (k % 3)), 16, 16 << (k % 3), k % 3, treg));
      k++;
    end
    wait_idle();
    check_counters();
  endtask

  task automatic test_misses();
    tlsu_desc store;
    bit [31:0] config_value;
    int entries;
    int latency = 60;
    int tiles = 60;
    int warm;
    int counted = 0;
    int k = 0;
    real rate;
    real bound;
    start_up();
    apb_read(REG_CONFIG, config_value);
    entries = int'(config_value[7:0]);
    $display("FIGURE rob_entries %0d", entries);
    if (entries < 32 || entries > 64 || config_value[31:8] != 0) fail($sformatf("CONFIG reads %h", config_value));

    // every line misses with one latency
    hit_min = latency;
    hit_max = latency;
    measure_start();
    while (k < tiles) begin
      send(make_desc(OP_LOAD, gen.region + 48'(k * 1024), 64, 16, 64, 0, k % 8));
      k++;
    end
    wait_idle();
    measuring = 0;
    warm = measure_first + latency;
    foreach (measure_cycles[i])
      if (measure_cycles[i] >= warm) counted++;
    rate = real'(counted) / real'(measure_last - warm + 1);
    // a tile slot holds 16 lines and a reorder entry one aligned row, each for about latency + 12 cycles
    bound = 16.0 * 16.0 / real'(latency + 8 + 4);
    if (8.0 * real'(entries) / real'(latency + 8 + 4) < bound) bound = 8.0 * real'(entries) / real'(latency + 8 + 4);
    if (bound > 2.0) bound = 2.0;
    $display("FIGURE lines_per_cycle_miss %0.3f", rate);
    $display("FIGURE rows_in_flight_max %0d", model.rows_in_flight_max);
    $display("miss latency %0d: %0.3f lines per cycle, 16 tile slots and %0d reorder entries allow %0.3f",
             latency, rate, entries, bound);
    $display("at most %0d rows of one partition in flight, highest reorder entry in a tag %0d, ROB_ENTRIES %0d",
             model.rows_in_flight_max, model.entry_max, entries);
    if (rate < 0.8 * bound) fail($sformatf("%0.3f lines per cycle under misses, expected about %0.3f", rate, bound));

    // mixed latencies, out of order
    traffic_random();
    miss_percent = 40;
    miss_min = 50;
    miss_max = 400;
    send_random(40, 20, 20, 0);
    wait_idle();

    // misses long enough to fill every tile slot and every reorder entry
    traffic_defaults();
    hit_min = 320;
    hit_max = 340;
    returns_in_order = 0;
    k = 0;
    while (k < 40) begin
      send(make_desc(k % 5 == 4 ? OP_TRANSPOSE : OP_LOAD, gen.region + 48'(k * 2048 + 'h80000 + 12 * (k % 5)),
                     64 + 64 * (k % 3) + 4 * (k % 4 == 1), 16, 64, 2, k % 8));
      k++;
    end
    wait_idle();
    $display("at most %0d rows of one partition in flight, highest reorder entry %0d", model.rows_in_flight_max, model.entry_max);
    if (model.entry_max < entries - 1) fail($sformatf("highest reorder entry %0d under long misses", model.entry_max));

    // a store to every partition once the loads of the high entries have returned
    traffic_defaults();
    store = make_desc(OP_STORE, gen.region + 48'hb0000, 64, 16, 64, 0, 1);
    send(store);
    wait_done(store, 400);
    hit_min = 320;
    hit_max = 340;
    returns_in_order = 0;

    // the same with faults on late rows, answered by the core model
    auto_replay = 1;
    auto_delay = 5;
    k = 0;
    while (k < 24) begin
      tlsu_desc desc = make_desc(OP_LOAD, gen.region + 48'(k * 2048 + 'hc0000 + 20 * (k % 3)), 64, 16, 64, 0, k % 8);
      if (k % 3 == 1) load_fault_lines[desc.row_line(15 - k % 4, 0)] = 1;
      send(desc);
      k++;
    end
    wait_idle();
    auto_replay = 0;
    load_fault_lines.delete();
    check_counters();
  endtask

  task automatic test_order();
    bit [47:0] area;
    tlsu_desc store;
    tlsu_desc load;
    tlsu_desc held;
    tlsu_desc younger;
    tlsu_desc reused;
    line_t line;
    int seen;
    int k;
    start_up();

    // store then load of the same lines, L1D store port closed
    st_hold = 1;
    store = make_desc(OP_STORE, gen.region + 48'h40, 64, 16, 64, 0, 1);
    load = make_desc(OP_LOAD, gen.region + 48'h40, 64, 16, 64, 0, 2);
    send(store);
    send(load);
    wait_accepted(load);
    seen = model.requests_seen;
    wait_cycles(150);
    if (model.requests_seen != seen || l1d_req_valid !== 2'b00) fail("load requested lines while the older store waits for l1d_st_ready");
    if (!in_flight(store) || !in_flight(load)) fail("store or load completed while l1d_st_ready is low");
    st_hold = 0;
    wait_idle();
    if (!rows_equal(model.regfile, 1, 2, 16, 64)) fail("load after store did not read the stored rows");

    // a load of other lines passes a store that waits for l1d_st_ready
    st_hold = 1;
    store = make_desc(OP_STORE, gen.region + 48'h100040, 64, 4, 64, 0, 1);
    load = make_desc(OP_LOAD, gen.region + 48'h100140, 64, 16, 64, 0, 2);
    send(store);
    send(load);
    expect_overtake(store, load, "load beside a store held by l1d_st_ready");
    wait_done(load, 300);
    if (!in_flight(store)) fail("store completed while l1d_st_ready is low");
    st_hold = 0;
    wait_idle();

    // a store after an older tile held on the other lane
    hit_min = 2;
    hit_max = 10;
    req_ready_percent[0] = 0;
    load = make_desc(OP_LOAD, gen.region + 48'h1000, 64, 1, 64, 0, 3);
    store = make_desc(OP_STORE, gen.region + 48'h1000 - 48'd64, 64, 2, 64, 0, 4);
    send(load);
    send(store);
    wait_cycles(120);
    if (!in_flight(store)) fail("store completed while an older load of its line waits on the other lane");
    req_ready_percent[0] = 100;
    wait_idle();

    // the same for a store of other lines, whose lane 1 row leaves at once
    req_ready_percent[0] = 0;
    load = make_desc(OP_LOAD, gen.region + 48'h101000, 64, 1, 64, 0, 3);
    store = make_desc(OP_STORE, gen.region + 48'h101080, 64, 2, 64, 0, 4);
    send(load);
    send(store);
    expect_overtake(load, store, "store beside a load held on lane 0");
    req_ready_percent[0] = 100;
    wait_idle();
    st_ready_percent[0] = 0;
    store = make_desc(OP_STORE, gen.region + 48'h2000, 64, 1, 64, 0, 5);
    send(store);
    send(make_desc(OP_STORE, gen.region + 48'h2000 - 48'd64, 64, 2, 64, 0, 6));
    wait_cycles(120);
    st_ready_percent[0] = 100;
    wait_idle();
    if (!row_in_memory(model, 6, 1, store, 0)) fail("younger store did not land last");

    st_ready_percent[0] = 0;
    store = make_desc(OP_STORE, gen.region + 48'h102000, 64, 1, 64, 0, 5);
    younger = make_desc(OP_STORE, gen.region + 48'h102080, 64, 2, 64, 0, 6);
    send(store);
    send(younger);
    expect_overtake(store, younger, "store beside an older store held on lane 0");
    st_ready_percent[0] = 100;
    wait_idle();

    // an older entry holds the tile until its valid falls
    held = make_desc(OP_LOAD, gen.region + 48'h3120, 128, 16, 64, 0, 1);
    line = held.row_line(5, 1);
    sb_line_next[0] = line + 42'd200;
    sb_line_next[1] = line + 42'd201;
    sb_valid_next[1:0] = 2'b11;
    sb_line_next[9] = line;
    sb_valid_next[9] = 1;
    wait_cycles(2);
    send(held);
    wait_cycles(200);
    if (!in_flight(held)) fail("load completed while an older store to its line is in the store buffer");
    model.memory.write(line, '1, {16{$urandom}});
    sb_valid_next[9] = 0;
    wait_done(held);
    sb_valid_next[1:0] = 0;

    // the same for a store tile and a transposed load behind it
    store = make_desc(OP_STORE, gen.region + 48'h4000, 64, 8, 64, 0, 2);
    line = store.row_line(6, 0);
    sb_line_next[12] = line;
    sb_valid_next[12] = 1;
    wait_cycles(2);
    send(store);
    send(make_desc(OP_TRANSPOSE, gen.region + 48'h4000, 64, 8, 64, 2, 3));
    wait_cycles(150);
    if (!in_flight(store)) fail("store completed while an older store to its line is in the store buffer");
    model.memory.write(line, '1, {16{$urandom}});
    sb_valid_next[12] = 0;
    wait_idle();

    store = make_desc(OP_STORE, gen.region + 48'h104000, 64, 8, 64, 0, 2);
    load = make_desc(OP_TRANSPOSE, gen.region + 48'h104200, 64, 8, 64, 2, 3);
    line = store.row_line(6, 0);
    sb_line_next[12] = line;
    sb_valid_next[12] = 1;
    wait_cycles(2);
    send(store);
    send(load);
    expect_overtake(store, load, "transposed load beside a store held by the store buffer");
    wait_cycles(150);
    if (!in_flight(store)) fail("store completed while an older store to its line is in the store buffer");
    model.memory.write(line, '1, {16{$urandom}});
    sb_valid_next[12] = 0;
    wait_idle();

    // a younger entry must not hold the tile
    younger = make_desc(OP_LOAD, gen.region + 48'h8008, 64, 16, 64, 0, 4);
    req_hold = 1;
    send(younger);
    wait_accepted(younger);
    wait_cycles(3);
    sb_line_next[5] = younger.row_line(0, 0);
    sb_line_next[6] = younger.row_line(15, 1);
    sb_valid_next[6:5] = 2'b11;
    wait_cycles(3);
    req_hold = 0;
    wait_done(younger, 600);
    sb_valid_next[6:5] = 0;

    // an entry that drains and takes a new store leaves the set
    reused = make_desc(OP_LOAD, gen.region + 48'hc000, 64, 16, 64, 0, 5);
    line = reused.row_line(7, 0);
    sb_line_next[7] = line;
    sb_valid_next[7] = 1;
    wait_cycles(2);
    send(reused);
    wait_accepted(reused);
    wait_cycles(40);
    model.memory.write(line, '1, {16{$urandom}});
    sb_valid_next[7] = 0;
    wait_cycles(1);
    sb_valid_next[7] = 1;
    wait_done(reused, 600);
    sb_valid_next[7] = 0;
    wait_idle();

    // each entry holds a tile on each lane in turn
    k = 0;
    while (k < 16) begin
      held = make_desc(k % 3 == 2 ? OP_STORE : OP_LOAD, gen.region + 48'(k * 256 + 'h10000 + 8), 64, 2, 64, 0, k % 8);
      line = held.row_line(k % 2, k % 4 / 2);
      sb_line_next[k] = line;
      sb_valid_next[k] = 1;
      wait_cycles(2);
      send(held);
      wait_cycles(30);
      if (!in_flight(held)) fail($sformatf("store-buffer entry %0d did not hold the tile", k));
      model.memory.write(line, '1, {16{$urandom}});
      sb_valid_next[k] = 0;
      wait_done(held, 300);
      k++;
    end

    // younger entries over every tile in the slots and the queue
    req_hold = 1;
    k = 0;
    while (k < 8) begin
      send(make_desc(OP_LOAD, gen.region + 48'(k * 2048 + 'h20000), 64, 4, 64, 0, k));
      k++;
    end
    wait_cycles(40);
    k = 0;
    foreach (model.tiles[i]) begin
      sb_line_next[k] = model.tiles[i].desc.row_line(3, 0);
      sb_valid_next[k] = 1;
      k++;
    end
    $display("%0d descriptors accepted while L1D holds every request", k);
    wait_cycles(3);
    req_hold = 0;
    seen = 0;
    while (model.tiles.size() > 0 && seen < 800) begin
      @(negedge clk_core);
      seen++;
    end
    if (seen >= 800) fail("younger store-buffer entries held tiles of the slots or the queue");
    sb_valid_next = 0;
    wait_idle();

    // the same with every queue entry taken: a store of the lines of a held load waits
    req_hold = 1;
    k = 0;
    while (k < 8) begin
      send(make_desc(k == 3 ? OP_STORE : OP_LOAD, gen.region + 48'((k == 3 ? 1 : k) * 2048 + 'h40000), 64, 4, 64, 0, k));
      k++;
    end
    wait_cycles(40);
    if (model.tiles.size() != 7) fail($sformatf("%0d tiles accepted behind a waiting store, expected 7", model.tiles.size()));
    k = 0;
    foreach (model.tiles[i]) begin
      sb_line_next[k] = model.tiles[i].desc.row_line(2, 0);
      sb_valid_next[k] = 1;
      k++;
    end
    wait_cycles(3);
    req_hold = 0;
    seen = 0;
    while (model.tiles.size() > 0 && seen < 1200) begin
      @(negedge clk_core);
      seen++;
    end
    if (seen >= 1200) fail("younger store-buffer entries held queued tiles");
    sb_valid_next = 0;
    wait_idle();

    // a store of lines of its own passes loads that L1D answers late in other partitions
    k = 0;
    store = make_desc(OP_STORE, gen.region + 48'h141800, 64, 2, 64, 0, 3);
    while (k < 8) begin
      tlsu_desc desc = k == 3 ? store : make_desc(OP_LOAD, gen.region + 48'(k * 2048 + 'h140000), 64, 4, 64, 0, k);
      if (k == 0) held = desc;
      if (k != 3) delay_answers(desc, 300, store);
      send(desc);
      k++;
    end
    expect_overtake(held, store, "store of its own lines behind loads answered late");
    wait_done(store, 250);
    if (!in_flight(held)) fail("loads answered late completed before the store beside them");
    wait_idle();
    return_delay_lines.delete();

    // ranges that share one line but no byte, ranges that adjoin, and ranges that run downwards
    area = gen.region + 48'h200000;
    range_case(make_desc(OP_STORE, area + 48'h1000, 64, 4, 32, 0, 1), make_desc(OP_LOAD, area + 48'h10e0, 64, 4, 32, 0, 2), 1,
               "load sharing the last line of a store");
    range_case(make_desc(OP_STORE, area + 48'h1400, 64, 4, 32, 0, 1), make_desc(OP_LOAD, area + 48'h1500, 64, 4, 32, 0, 2), 0,
               "load on the line after a store");
    range_case(make_desc(OP_LOAD, area + 48'h2000, 64, 4, 32, 0, 3), make_desc(OP_STORE, area + 48'h20e0, 64, 2, 32, 0, 4), 1,
               "store sharing the last line of a load");
    range_case(make_desc(OP_LOAD, area + 48'h2400, 64, 4, 32, 0, 3), make_desc(OP_STORE, area + 48'h2500, 64, 2, 32, 0, 4), 0,
               "store on the line after a load");
    range_case(make_desc(OP_STORE, area + 48'h3020, 64, 4, 32, 0, 5), make_desc(OP_STORE, area + 48'h3000, 64, 1, 32, 0, 6), 1,
               "store sharing the first line of a store");
    range_case(make_desc(OP_STORE, area + 48'h3420, 64, 4, 32, 0, 5), make_desc(OP_STORE, area + 48'h33c0, 64, 1, 64, 0, 6), 0,
               "store on the line before a store");
    range_case(make_desc(OP_STORE, area + 48'h3800, 128, 4, 64, 0, 7), make_desc(OP_LOAD, area + 48'h3840, 64, 1, 64, 0, 0), 1,
               "load on a line between the rows of a store");

    // a store whose rows run downwards: line B of row 0 is its top, row 7 its bottom
    range_case(make_desc(OP_STORE, area + 48'h4030, -128, 8, 64, 0, 1), make_desc(OP_LOAD, area + 48'h4070, 64, 1, 16, 0, 2), 1,
               "load sharing the top line of a downward store");
    range_case(make_desc(OP_STORE, area + 48'h4030, -128, 8, 64, 0, 1), make_desc(OP_LOAD, area + 48'h3c80, 64, 1, 16, 0, 2), 1,
               "load sharing the bottom line of a downward store");
    range_case(make_desc(OP_STORE, area + 48'h4030, -128, 8, 64, 0, 1), make_desc(OP_LOAD, area + 48'h4080, 64, 1, 64, 0, 2), 0,
               "load above a downward store");
    range_case(make_desc(OP_STORE, area + 48'h4030, -128, 8, 64, 0, 1), make_desc(OP_LOAD, area + 48'h3c40, 64, 1, 64, 0, 2), 0,
               "load below a downward store");
    range_case(make_desc(OP_STORE, area + 48'h5000, 64, 4, 64, 0, 3), make_desc(OP_LOAD, area + 48'h5180, -64, 4, 64, 0, 4), 1,
               "downward load sharing the last line of a store");
    range_case(make_desc(OP_STORE, area + 48'h5400, 64, 4, 64, 0, 3), make_desc(OP_LOAD, area + 48'h55c0, -64, 4, 64, 0, 4), 0,
               "downward load on the line after a store");
    range_case(make_desc(OP_LOAD, area + 48'h6030, -128, 8, 64, 0, 5), make_desc(OP_STORE, area + 48'h5c80, 64, 1, 16, 0, 6), 1,
               "store sharing the bottom line of a downward load");
    range_case(make_desc(OP_LOAD, area + 48'h6030, -128, 8, 64, 0, 5), make_desc(OP_STORE, area + 48'h5c40, 64, 1, 64, 0, 6), 0,
               "store below a downward load");

    // a store whose rows wrap past the top of the address space
    range_case(make_desc(OP_STORE, 48'hffff_ffff_ff80, 64, 4, 64, 0, 7), make_desc(OP_LOAD, 48'h40, 64, 1, 64, 0, 0), 1,
               "load on a line of a store past the wrap");
    range_case(make_desc(OP_STORE, 48'hffff_ffff_ff80, 64, 4, 64, 0, 7), make_desc(OP_STORE, 48'hffff_ffff_ff40, 64, 1, 64, 0, 1), 0,
               "store on the line before a store that wraps");

    // a load and a store of one tile register are ordered whatever their ranges, and the pair copies rows through it
    load = make_desc(OP_LOAD, area + 48'h8000, 64, 16, 64, 0, 5);
    store = make_desc(OP_STORE, area + 48'h8400, 64, 2, 64, 0, 5);
    delay_answers(load, 200, store);
    send(load);
    send(store);
    wait_accepted(store);
    while (in_flight(load)) begin
      if (has_started(store)) begin
        fail("store of a tile register started while an older load of it was in flight");
        break;
      end
      @(negedge clk_core);
    end
    wait_idle();
    return_delay_lines.delete();
    for (int r = 0; r < 2; r++)
      if (!row_in_memory(model, 5, r, load, r) || !row_in_memory(model, 5, r, store, r))
        fail($sformatf("row %0d of the copy through tile register 5 differs", r));
    load = make_desc(OP_LOAD, area + 48'h9000, 64, 16, 64, 0, 5);
    store = make_desc(OP_STORE, area + 48'h9400, 64, 2, 64, 0, 6);
    delay_answers(load, 200, store);
    send(load);
    send(store);
    expect_overtake(load, store, "store of another tile register beside a load");
    wait_idle();
    return_delay_lines.delete();

    range_case(make_desc(OP_STORE, area + 48'hb000, 64, 4, 64, 0, 3), make_desc(OP_LOAD, area + 48'hb400, 64, 4, 64, 0, 3), 1,
               "load of the tile register of an older store");
    range_case(make_desc(OP_STORE, area + 48'hb800, 64, 4, 64, 0, 3), make_desc(OP_LOAD, area + 48'hbc00, 64, 4, 64, 0, 4), 0,
               "load of another tile register beside a store");

    // a store row waits for the load rows of its own partition, because the partition's bypass register is its row buffer
    load = make_desc(OP_LOAD, area + 48'ha000, 64, 1, 64, 0, 1);
    store = make_desc(OP_STORE, area + 48'ha400, 64, 2, 64, 0, 2);
    delay_answers(load, 200);
    send(load);
    send(store);
    expect_overtake(load, store, "store row of another partition beside a load");
    while (fencing(load)) begin
      tlsu_tile tile = model.find_tag(store.tag);
      if (tile != null && tile.desc == store && tile.sent[0][0]) begin
        fail("store row 0 left before the load row of its partition returned");
        break;
      end
      @(negedge clk_core);
    end
    wait_idle();
    return_delay_lines.delete();

    // random entries over the lines of coming tiles
    traffic_random();
    sb_random = 1;
    sb_percent = 4;
    send_random(60, 30, 20, 0);
    wait_idle();
    sb_random = 0;
    sb_valid_next = 0;
    wait_cycles(5);
    check_counters();
  endtask

  task automatic test_stores();
    tlsu_desc store;
    tlsu_desc load;
    tlsu_desc younger;
    line_t line;
    int waited;
    bit passed;
    start_up();

    // overlapping rows with random ready
    st_ready_percent[0] = 50;
    st_ready_percent[1] = 50;
    ack_min = 1;
    ack_max = 12;
    acks_in_order = 0;
    send(make_desc(OP_STORE, gen.region + 48'h1000, 0, 16, 64, 0, 3));
    send(make_desc(OP_LOAD, gen.region + 48'h1000, 64, 1, 64, 0, 4));
    wait_idle();
    if (!rows_equal(model.regfile, 4, 4, 1, 64) || model.regfile.rows[4][0] != model.regfile.rows[3][15])
      fail("stride 0 store did not leave row 15 in memory");

    // a store of overlapping rows waits for an older one on other lines, and a store of plain rows passes it
    store = make_desc(OP_STORE, gen.region + 48'h110000, 32, 8, 64, 0, 5);
    younger = make_desc(OP_STORE, gen.region + 48'h111000, 16, 4, 64, 0, 6);
    delay_last_row(store, 100);
    send(store);
    send(younger);
    expect_held(store, younger, "store of overlapping rows behind another");
    wait_idle();
    store = make_desc(OP_STORE, gen.region + 48'h112000, 32, 8, 64, 0, 5);
    younger = make_desc(OP_STORE, gen.region + 48'h113000, 64, 4, 64, 0, 6);
    delay_last_row(store, 100);
    send(store);
    send(younger);
    expect_overtake(store, younger, "store of plain rows beside a store of overlapping rows");
    wait_idle();
    ack_delay_lines.delete();

    // a load of the next line passes the stride 0 store
    store = make_desc(OP_STORE, gen.region + 48'h101000, 0, 16, 64, 0, 3);
    load = make_desc(OP_LOAD, gen.region + 48'h101040, 64, 1, 64, 0, 4);
    delay_last_row(store, 40);
    send(store);
    send(load);
    expect_overtake(store, load, "load beside a stride 0 store");
    wait_idle();
    ack_delay_lines.delete();

    // a load line held on a program store in the issue register, beside a table row of its partition
    // the core drains the program store only after the store tile completes, so the table row must not wait on the load line
    store = make_desc(OP_STORE, gen.region + 48'h120000, 32, 6, 64, 0, 5);
    load = make_desc(OP_LOAD, gen.region + 48'h121000, 64, 6, 64, 0, 6);
    line = load.row_line(4, 0);
    if (store.overlaps(load) || model.partition_of(4) != 2) fail("bench built a load that meets the store or misses partition 2");
    for (int h = 0; h < store.line_count(3); h++) ack_delay_lines[store.row_line(3, h)] = 80;
    send(store);
    wait_accepted(store);
    sb_line_next[4] = line;
    sb_valid_next[4] = 1;
    wait_cycles(2);
    send(load);
    wait_accepted(load);
    waited = 0;
    passed = 0;
    while (in_flight(store) && waited < 1500) begin
      if (has_started(load)) passed = 1;
      @(negedge clk_core);
      waited++;
    end
    if (in_flight(store)) fail("store of overlapping rows did not complete beside a load held on a younger program store");
    if (!passed) fail("load did not start while the older store of overlapping rows was in flight");
    model.memory.write(line, '1, {16{$urandom}});
    sb_valid_next[4] = 0;
    wait_done(load, 600);
    wait_idle();
    ack_delay_lines.delete();

    send(make_desc(OP_STORE, gen.region + 48'h2010, 32, 16, 64, 0, 5));
    send(make_desc(OP_STORE, gen.region + 48'h3000, -32, 12, 64, 0, 6));
    send(make_desc(OP_STORE, gen.region + 48'h4003, 16, 9, 48, 0, 7));
    send(make_desc(OP_STORE, gen.region + 48'h5000, 0, 3, 20, 0, 0));
    send(make_desc(OP_STORE, gen.region + 48'h6000, 1, 16, 64, 0, 1));
    send(make_desc(OP_LOAD, gen.region + 48'h2000, 64, 16, 64, 0, 2));
    wait_idle();

    // lane 1's store port held while three store tiles of two-line rows would put 48 lines in its lane: the lane keeps
    // to the lines that the store merge holds, and every line is stored once the port opens
    traffic_defaults();
    st_hold_until[1] = cycle + 400;
    for (int k = 0; k < 3; k++) send(make_desc(OP_STORE, gen.region + 48'('h130008 + 'h1000 * k), 128, 16, 64, 0, k));
    wait_idle();

    // random stores and loads over one region
    traffic_random();
    send_random(80, 45, 15, 0);
    wait_idle();
    check_counters();
  endtask

  task automatic test_fault();
    tlsu_desc first;
    tlsu_desc second;
    tlsu_desc third;
    line_t line;
    int k;
    start_up();
    hit_min = 2;
    hit_max = 12;
    returns_in_order = 0;

    // fault, report, replay from the faulting row; nothing new starts meanwhile
    first = make_desc(OP_LOAD, gen.region + 48'h10, 128, 16, 64, 0, 1);
    load_fault_lines[first.row_line(5, 1)] = 1;
    send(first);
    send(make_desc(OP_LOAD, gen.region + 48'h4000, 64, 16, 64, 0, 2));
    expect_fault(first.tag, 5, 0);
    second = make_desc(OP_TRANSPOSE, gen.region + 48'h6000, 64, 16, 64, 2, 3);
    send(second);
    check_fault_registers(first.tag, 5, 0);
    if (!in_flight(second) || model.find_tag(second.tag).started) fail("a tile started while an older fault is unanswered");
    fix_row(first, 5);
    answer(0);
    wait_idle();
    apb_check(REG_STATUS, 0, 32'h3);
    apb_check(REG_FAULT_INFO, {1'b1, 18'd0, 1'b0, 4'd5, 2'd0, first.tag});

    // cancel
    first = make_desc(OP_TRANSPOSE, gen.region + 48'h8000, 64, 16, 32, 1, 3);
    load_fault_lines[first.row_line(0, 0)] = 1;
    send(first);
    expect_fault(first.tag, 0, 0);
    fix_row(first, 0);
    answer(1);
    wait_idle();
    if (model.completions[STATUS_CANCELLED] != 1) fail("cancelled tile did not complete with status 2");

    // a fault during the replay reports the next row
    first = make_desc(OP_LOAD, gen.region + 48'hc030, 192, 16, 50, 0, 4);
    load_fault_lines[first.row_line(3, 0)] = 1;
    load_fault_lines[first.row_line(9, 1)] = 1;
    send(first);
    expect_fault(first.tag, 3, 0);
    fix_row(first, 3);
    answer(0);
    expect_fault(first.tag, 9, 0);
    fix_row(first, 9);
    answer(0);
    wait_idle();

    // two tiles fault: oldest first, nothing new starts meanwhile
    hit_min = 30;
    hit_max = 40;
    first = make_desc(OP_LOAD, gen.region + 48'h10000, 64, 16, 64, 0, 5);
    second = make_desc(OP_TRANSPOSE, gen.region + 48'h11004, 128, 16, 64, 2, 6);
    third = make_desc(OP_LOAD, gen.region + 48'h12000, 64, 8, 64, 0, 7);
    load_fault_lines[first.row_line(2, 0)] = 1;
    load_fault_lines[second.row_line(7, 0)] = 1;
    send(first);
    send(second);
    send(third);
    expect_fault(first.tag, 2, 0);
    wait_cycles(60);
    fix_row(first, 2);
    answer(0);
    expect_fault(second.tag, 7, 0);
    fix_row(second, 7);
    answer(0);
    wait_idle();

    // an older tile faults first but finishes last, and is still reported first
    first = make_desc(OP_LOAD, gen.region + 48'h18000, 64, 16, 64, 0, 2);
    second = make_desc(OP_LOAD, gen.region + 48'h19000, 64, 16, 64, 0, 3);
    load_fault_lines[first.row_line(0, 0)] = 1;
    load_fault_lines[second.row_line(6, 0)] = 1;
    for (int r = 1; r < 16; r++) return_delay_lines[first.row_line(r, 0)] = 120;
    send(first);
    send(second);
    expect_fault(first.tag, 0, 0);
    return_delay_lines.delete();
    fix_row(first, 0);
    answer(0);
    expect_fault(second.tag, 6, 0);
    fix_row(second, 6);
    answer(0);
    wait_idle();

    // a store of the handler still in the store buffer when the replay is accepted
    hit_min = 2;
    hit_max = 12;
    first = make_desc(OP_LOAD, gen.region + 48'h14000, 64, 16, 64, 0, 0);
    line = first.row_line(4, 0);
    load_fault_lines[line] = 1;
    send(first);
    expect_fault(first.tag, 4, 0);
    fix_row(first, 4);
    sb_line_next[2] = line;
    sb_valid_next[2] = 1;
    wait_cycles(2);
    answer(0);
    wait_cycles(100);
    if (!in_flight(first)) fail("replayed tile completed ahead of the handler's store");
    model.memory.write(line, '1, {16{$urandom}});
    sb_valid_next[2] = 0;
    wait_idle();
    if (!row_in_memory(model, 0, 4, first, 4)) fail("replayed row does not hold the handler's store");

    // the handler's store already in memory
    first = make_desc(OP_TRANSPOSE, gen.region + 48'h16011, 64, 16, 16, 0, 1);
    line = first.row_line(11, 0);
    load_fault_lines[line] = 1;
    send(first);
    expect_fault(first.tag, 11, 0);
    model.memory.write(line, '1, {16{$urandom}});
    fix_row(first, 11);
    answer(0);
    wait_idle();

    // store acknowledgements out of order, the later row faults first
    ack_min = 2;
    ack_max = 8;
    acks_in_order = 0;
    first = make_desc(OP_STORE, gen.region + 48'h20000, 64, 4, 64, 0, 1);
    ack_delay_lines[first.row_line(0, 0)] = 80;
    store_fault_lines[first.row_line(2, 0)] = 1;
    send(first);
    expect_fault(first.tag, 2, 1);
    check_fault_registers(first.tag, 2, 1);
    fix_row(first, 2);
    ack_delay_lines.delete();
    answer(0);
    wait_idle();

    first = make_desc(OP_STORE, gen.region + 48'h21020, 128, 4, 64, 0, 2);
    ack_delay_lines[first.row_line(3, 1)] = 60;
    store_fault_lines[first.row_line(3, 1)] = 1;
    store_fault_lines[first.row_line(1, 0)] = 1;
    send(first);
    expect_fault(first.tag, 1, 1);
    fix_row(first, 1);
    fix_row(first, 3);
    ack_delay_lines.delete();
    answer(0);
    wait_idle();

    // a faulted store holds a younger load of its lines until the replay is acknowledged
    first = make_desc(OP_STORE, gen.region + 48'h22008, 64, 8, 64, 0, 3);
    second = make_desc(OP_LOAD, gen.region + 48'h22008, 64, 8, 64, 0, 4);
    store_fault_lines[first.row_line(5, 1)] = 1;
    send(first);
    send(second);
    expect_fault(first.tag, 5, 1);
    wait_cycles(100);
    if (!in_flight(second)) fail("load completed while an older store is faulted");
    fix_row(first, 5);
    answer(0);
    wait_idle();
    if (!rows_equal(model.regfile, 3, 4, 8, 64)) fail("load after a replayed store did not read the stored rows");

    // a load of other lines waits for the replay to be issued, not for its acknowledgements
    first = make_desc(OP_STORE, gen.region + 48'h122008, 64, 8, 64, 0, 3);
    second = make_desc(OP_LOAD, gen.region + 48'h122408, 64, 8, 64, 0, 4);
    store_fault_lines[first.row_line(5, 1)] = 1;
    send(first);
    expect_fault(first.tag, 5, 1);
    send(second);
    fix_row(first, 5);
    delay_answers(first, 200);
    answer(0);
    expect_overtake(first, second, "load beside a replayed store");
    wait_idle();
    ack_delay_lines.delete();

    // overlapping rows with a fault in the middle
    st_ready_percent[0] = 60;
    st_ready_percent[1] = 60;
    first = make_desc(OP_STORE, gen.region + 48'h23000, 32, 8, 64, 0, 5);
    store_fault_lines[first.row_line(3, 1)] = 1;
    send(first);
    expect_fault(first.tag, 3, 1);
    fix_row(first, 3);
    answer(0);
    send(make_desc(OP_LOAD, gen.region + 48'h23000, 64, 5, 64, 0, 6));
    wait_idle();

    first = make_desc(OP_STORE, gen.region + 48'h123000, 32, 8, 64, 0, 5);
    second = make_desc(OP_LOAD, gen.region + 48'h123200, 64, 5, 64, 0, 6);
    store_fault_lines[first.row_line(3, 1)] = 1;
    delay_last_row(first, 150);
    send(first);
    expect_fault(first.tag, 3, 1);
    send(second);
    fix_row(first, 3);
    answer(0);
    expect_overtake(first, second, "load beside the replay of a store of overlapping rows");
    wait_idle();
    ack_delay_lines.delete();

    // cancelled store, then a load of its lines
    first = make_desc(OP_STORE, gen.region + 48'h24000, 64, 6, 64, 0, 7);
    store_fault_lines[first.row_line(1, 0)] = 1;
    send(first);
    send(make_desc(OP_LOAD, gen.region + 48'h24000, 64, 6, 64, 0, 0));
    expect_fault(first.tag, 1, 1);
    fix_row(first, 1);
    answer(1);
    wait_idle();

    first = make_desc(OP_STORE, gen.region + 48'h124000, 64, 6, 64, 0, 7);
    second = make_desc(OP_LOAD, gen.region + 48'h124180, 64, 6, 64, 0, 0);
    store_fault_lines[first.row_line(1, 0)] = 1;
    ack_delay_lines[first.row_line(1, 0)] = 150;
    send(first);
    send(second);
    expect_overtake(first, second, "load beside a store whose fault comes late");
    wait_done(second, 300);
    expect_fault(first.tag, 1, 1);
    fix_row(first, 1);
    answer(1);
    wait_idle();
    ack_delay_lines.delete();

    // rounds of four tiles, two of them faulting, so the reports go through every slot order
    hit_min = 10;
    hit_max = 30;
    returns_in_order = 0;
    auto_replay = 1;
    auto_delay = 4;
    auto_cancel_percent = 0;
    auto_fix_percent = 100;
    k = 0;
    while (k < 24) begin
      tlsu_desc desc = make_desc(k % 5 == 3 ? OP_STORE : OP_LOAD, gen.region + 48'(k * 1024 + 'h30000), 64, 8, 64, 0, k % 8);
      if (k % 4 == 1 || k % 4 == 2) begin
        if (desc.op == OP_STORE) store_fault_lines[desc.row_line($urandom_range(7, 0), 0)] = 1;
        else load_fault_lines[desc.row_line($urandom_range(7, 0), 0)] = 1;
      end
      send(desc);
      if (k % 4 == 3) wait_idle();
      k++;
    end

    // one faulting tile at a time, so each slot is the oldest when it faults
    auto_replay = 0;
    hit_min = 2;
    hit_max = 12;
    k = 0;
    while (k < 17) begin
      first = make_desc(k % 4 == 3 ? OP_STORE : OP_LOAD, gen.region + 48'(k * 1024 + 'h50000), 64, 2, 64, 0, k % 8);
      if (first.op == OP_STORE) store_fault_lines[first.row_line(1, 0)] = 1;
      else load_fault_lines[first.row_line(1, 0)] = 1;
      send(first);
      expect_fault(first.tag, 1, first.op == OP_STORE);
      fix_row(first, 1);
      answer(0);
      wait_done(first, 500);
      k++;
    end

    // the oldest tile finishes last, and the faulting tile behind it lies past the wrap of the ring
    for (int pass = 0; pass < 2; pass++) begin
      for (int m = 0; m < 15; m++) begin
        bit [47:0] area = gen.region + 48'('h60000 + (15 * pass + m) * 'h1000);
        first = make_desc(OP_LOAD, area, 64, 1, 64, 0, 0);
        return_delay_lines[first.row_line(0, 0)] = 400;
        send(first);
        for (int n = 0; n < 15; n++) begin
          tlsu_desc desc = make_desc(OP_LOAD, area + 48'(64 * (n + 1)), 64, 1, 64, 0, 1 + n % 7);
          if (n == m) begin
            load_fault_lines[desc.row_line(0, 0)] = 1;
            second = desc;
          end
          send(desc);
        end
        expect_fault(second.tag, 0, 0);
        if (fault_pending_cycle - done_cycle[first.tag] != FAULT_AFTER_OLDER)
          fail($sformatf("fault of tag %0d reported %0d cycles after the completion of the older tag %0d, expected %0d",
                         second.tag, fault_pending_cycle - done_cycle[first.tag], first.tag, FAULT_AFTER_OLDER));
        fix_row(second, 0);
        answer(0);
        wait_idle();
        return_delay_lines.delete();
      end

      // move the ring by half its size, so the next pass starts from the other half
      k = 0;
      while (k < 8) begin
        send(make_desc(OP_LOAD, gen.region + 48'('h80000 + 64 * k), 64, 1, 64, 0, k));
        k++;
      end
      wait_idle();
    end

    // after a replay, a report does not wait for the rows of a younger store of overlapping rows
    traffic_defaults();
    ack_min = 40;
    ack_max = 40;
    for (int pass = 0; pass < 2; pass++) begin
      first = make_desc(OP_LOAD, gen.region + 48'h90000, 128, 16, 64, 0, 1);
      second = make_desc(OP_STORE, gen.region + 48'ha0000, 0, 16, 64, 0, 2);
      third = make_desc(OP_LOAD, gen.region + 48'hb0000, 64, 8, 64, 0, 3);
      line = first.row_line(5, 0);
      load_fault_lines[line] = 1;
      return_delay_lines[line] = 56;
      send(first);

      // the younger faulting load goes ahead of the store, so that the replayed tile is its only older tile, and its
      // faulting line returns once the store has started
      if (pass == 1) begin
        load_fault_lines[third.row_line(2, 0)] = 1;
        return_delay_lines[third.row_line(2, 0)] = 36;
        send(third);
      end
      send(second);
      expect_fault(first.tag, 5, 0);
      report_in_time(first, "first report");
      if (pass == 0) begin
        answer(0);
        expect_fault(first.tag, 5, 0);
        report_in_time(first, "report after a replay");
        fix_row(first, 5);
        answer(0);
      end else begin
        fix_row(first, 5);
        answer(0);
        expect_fault(third.tag, 2, 0);
        if (fault_pending_cycle - done_cycle[first.tag] != FAULT_AFTER_OLDER)
          fail($sformatf("fault of tag %0d reported %0d cycles after the completion of the replayed tag %0d, expected %0d",
                         third.tag, fault_pending_cycle - done_cycle[first.tag], first.tag, FAULT_AFTER_OLDER));
        fix_row(third, 2);
        answer(0);
      end
      wait_idle();
      return_delay_lines.delete();
    end

    // the same after the replay of a store whose rows do not overlap, with a faulting acknowledgement
    first = make_desc(OP_STORE, gen.region + 48'hc0000, 128, 16, 64, 0, 1);
    second = make_desc(OP_STORE, gen.region + 48'hd0000, 0, 16, 64, 0, 2);
    line = first.row_line(5, 0);
    store_fault_lines[line] = 1;
    ack_delay_lines[line] = 56;
    send(first);
    send(second);
    expect_fault(first.tag, 5, 1);
    report_in_time(first, "first report of a store");
    answer(0);
    expect_fault(first.tag, 5, 1);
    report_in_time(first, "report after the replay of a store");
    fix_row(first, 5);
    answer(0);
    wait_idle();
    ack_delay_lines.delete();

    // after a replay, a report does not wait for a line of a younger tile that started before the replay and that
    // L1D holds back: a store line on l1d_st lane 0, then a load request on l1d_req lane 0
    for (int pass = 0; pass < 2; pass++) begin
      tlsu_tile tile;
      bit sent_all;
      traffic_defaults();
      first = make_desc(OP_LOAD, gen.region + 48'(pass ? 'h140000 : 'h100000), 128, 16, 64, 0, 1);
      if (pass == 0)
        second = make_desc(OP_STORE, gen.region + 48'h120000, 64, 1, 64, 0, 2);
      else
        second = make_desc(OP_LOAD, gen.region + 48'h160000, 64, 2, 64, 0, 2);
      line = first.row_line(15, 0);
      load_fault_lines[line] = 1;
      return_delay_lines[line] = 30;
      if (pass == 0) st_hold_until[0] = cycle + 1500;
      send(first);
      if (pass == 1) begin
        // the younger load comes once every line of the older one is requested, and its row 0 then waits
        sent_all = 0;
        while (!sent_all) begin
          @(negedge clk_core);
          tile = model.find_tag(first.tag);
          sent_all = tile != null;
          for (int r = 0; r < 16 && sent_all; r++) sent_all = tile.row_sent(r);
        end
        req_hold_until[0] = cycle + 1500;
      end
      send(second);
      expect_fault(first.tag, 15, 0);
      report_in_time(first, pass ? "first report beside a held load" : "first report beside a held store");
      if (!has_started(second)) fail("the younger tile did not start before the replay");
      return_delay_lines.delete();
      answer(0);
      expect_fault(first.tag, 15, 0);
      report_in_time(first, pass ? "report after a replay beside a held load" : "report after a replay beside a held store");
      fix_row(first, 15);
      answer(0);
      wait_idle();
    end

    // the replayed row waits in lane 0's issue register on a store that the fault handler left in the store buffer
    // on its line, and no new tile starts until the replayed row is requested
    traffic_defaults();
    first = make_desc(OP_LOAD, gen.region + 48'h180000, 128, 16, 64, 0, 1);
    third = make_desc(OP_LOAD, gen.region + 48'h1c0000, 64, 4, 64, 0, 3);
    line = first.row_line(14, 0);
    load_fault_lines[line] = 1;
    send(first);
    expect_fault(first.tag, 14, 0);
    fix_row(first, 14);
    sb_line_next[6] = line;
    sb_valid_next[6] = 1;
    wait_cycles(2);
    answer(0);
    send(third);
    wait_cycles(200);
    if (has_started(third)) fail("a tile started while the replayed row waited on a store of the store buffer");
    model.memory.write(line, '1, {16{$urandom}});
    sb_valid_next[6] = 0;
    wait_idle();
    auto_replay = 1;

    // random faults answered by the core model
    traffic_random();
    auto_cancel_percent = 20;
    auto_fix_percent = 60;
    send_random(50, 30, 25, 8, 35);
    wait_idle();
    load_fault_lines.delete();
    store_fault_lines.delete();
    check_counters();
  endtask

  task automatic test_reset_core();
    tlsu_desc store;
    tlsu_desc load;
    bit [31:0] value;
    bit error;
    int waits;
    int dropped;
    int ticket;
    int requests_before;
    apb_op_t op;
    start_up();
    apb_write(REG_SCRATCH, 32'h5a5a_1234);

    // in mid traffic: tiles in flight end without a completion, L1D drops its work
    traffic_random();
    send_random(30, 30, 20, 5);
    wait_cycles(250);
    dropped = model.tiles.size();
    core_reset_pulse(20);
    if (dropped == 0) fail("no tile was in flight at the core reset");
    send(make_desc(OP_LOAD, gen.region + 48'h20000, 64, 16, 64, 0, 0), 1);
    wait_ready(200);
    check_reset_ready("the core reset");
    wait_idle();
    auto_replay = 1;
    send_random(24, 35, 20, 0, 40);
    wait_idle();
    auto_replay = 0;
    load_fault_lines.delete();
    store_fault_lines.delete();

    // a return that names no waiting line
    stray_request = 1;
    wait_cycles(30);
    apb_check(REG_STATUS, 32'h4, 32'h7);
    check_counters();

    // APB during a long core reset, and in the first cycle after it
    traffic_defaults();
    @(negedge clk_core);
    rst_core_n = 0;
    repeat (10) @(negedge pclk);
    apb_access(0, REG_STATUS, 0, value, error, waits);
    if (!error || waits != 0) fail($sformatf("STATUS read during core reset: PSLVERR %0d after %0d waits", error, waits));
    apb_access(1, REG_CTRL, 0, value, error, waits);
    if (!error || waits != 0) fail($sformatf("CTRL write during core reset: PSLVERR %0d after %0d waits", error, waits));
    apb_access(0, REG_TILES, 0, value, error, waits);
    if (!error || waits != 0) fail($sformatf("TILES read during core reset: PSLVERR %0d after %0d waits", error, waits));
    apb_check(REG_CTRL, 1);
    apb_check(REG_SCRATCH, 32'h5a5a_1234);
    @(negedge clk_core);
    rst_core_n = 1;
    apb_check(REG_SCRATCH, 32'h5a5a_1234);
    wait_reset_seen();
    apb_check(REG_STATUS, 0);
    apb_check(REG_TILES, 0);
    apb_check(REG_LINES, 0);
    wait_ready(200);
    send(make_desc(OP_STORE, gen.region + 48'h21000, 64, 4, 64, 0, 1));
    wait_idle();

    // a one-cycle pulse while a core-side read is open
    op.write = 0;
    op.address = REG_LINES;
    op.data = 0;
    apb_queue.push_back(op);
    ticket = apb_started + apb_queue.size();
    while (apb_phase != 2) @(negedge clk_core);
    core_reset_pulse(1);
    while (apb_finished < ticket) @(negedge pclk);
    wait_reset_seen();
    apb_check(REG_LINES, 0);
    stray_ack_request = 1;
    wait_cycles(30);
    apb_check(REG_STATUS, 32'h4, 32'h7);

    // eight cycles between pclk edges, in mid traffic
    traffic_random();
    send_random(20, 30, 20, 0);
    wait_cycles(120);
    @(posedge pclk);
    core_reset_pulse(8);
    send(make_desc(OP_TRANSPOSE, gen.region + 48'h22000, 64, 16, 64, 2, 2), 1);
    wait_ready(200);
    check_reset_ready("the short core reset");
    wait_idle();
    apb_check(REG_STATUS, 0, 32'h7);
    check_counters();
    if (core_resets != 5) fail($sformatf("%0d core resets seen, expected 5", core_resets));

    // rows queued in lane 0 while its requests are held, then a core reset
    traffic_defaults();
    req_ready_percent[0] = 0;
    requests_before = model.requests_seen;
    send(make_desc(OP_LOAD, gen.region + 48'h140000, 64, 16, 64, 0, 5));
    send(make_desc(OP_LOAD, gen.region + 48'h150000, 64, 16, 64, 0, 6));
    wait_cycles(60);
    if (model.requests_seen == requests_before) fail("no line request before the held lane 0 was reset");
    core_reset_pulse(4);
    req_ready_percent[0] = 100;
    wait_ready(200);
    requests_before = model.requests_seen;
    send(make_desc(OP_LOAD, gen.region + 48'h160000, 64, 16, 64, 0, 5));
    send(make_desc(OP_STORE, gen.region + 48'h170000, 64, 16, 64, 0, 7));
    send(make_desc(OP_LOAD, gen.region + 48'h180000, 64, 16, 64, 0, 6));
    wait_idle(2000);
    if (model.requests_seen != requests_before + 32)
      fail($sformatf("%0d line requests for two aligned tiles after the core reset, expected 32",
                     model.requests_seen - requests_before));

    // load lines outstanding in every reorder entry at a core reset hold no store row after it
    hit_min = 900;
    hit_max = 900;
    for (int k = 0; k < 16; k++)
      send(make_desc(OP_LOAD, gen.region + 48'h190000 + 48'(k * 2048 + 12), 64, 16, 64, 0, k % 8));
    wait_cycles(700);
    if (model.entry_max < 31) fail($sformatf("highest reorder entry %0d at the core reset", model.entry_max));
    core_reset_pulse(4);
    traffic_defaults();
    wait_ready(200);
    store = make_desc(OP_STORE, gen.region + 48'h1a0000, 64, 16, 64, 0, 4);
    send(store);
    wait_done(store, 400);
    wait_idle();

    // the range of a store ended by a core reset holds no tile after it
    traffic_defaults();
    store = make_desc(OP_STORE, gen.region + 48'h130000, 64, 16, 64, 0, 3);
    load = make_desc(OP_LOAD, gen.region + 48'h130000, 64, 16, 64, 0, 4);
    delay_answers(store, 400);
    send(store);
    wait_cycles(80);
    if (!fencing(store)) fail("store was not waiting for its acknowledgements at the core reset");
    core_reset_pulse(4);
    ack_delay_lines.delete();
    send(load, 1);
    wait_ready(200);
    wait_done(load, 300);
    check_counters();

    // pulses of one to three cycles in traffic, with a descriptor in the first cycle after each
    for (int k = 0; k < 6; k++) begin
      int pulse = 1 + k % 3;
      bit [47:0] area = gen.region + 48'h200000 + 48'(k * 'h10000);
      traffic_defaults();
      hit_min = 1;
      hit_max = 1;
      ack_min = 20;
      ack_max = 20;
      for (int t = 0; t < 4; t++) send(make_desc(OP_LOAD, area + 48'(t * 'h1000), 64, 16, 64, 0, t));
      send(make_desc(OP_STORE, area + 48'h8000, 64, 16, 64, 0, 4 + k % 3));
      while (!core.empty()) @(negedge clk_core);
      wait_cycles(2 + 3 * k);
      if (model.tiles.size() == 0) fail("no tile was in flight at the short core reset");
      load = make_desc(OP_LOAD, area + 48'h9010, 64, 16, 60, 0, 7);
      core_reset_then_offer(pulse, load);
      wait_done(load, 600);
      check_reset_ready($sformatf("a core reset of %0d cycles", pulse));
      wait_idle();
    end
    apb_check(REG_STATUS, 0, 32'h3);
  endtask

  task automatic test_reset_apb();
    int closed = 0;
    int accepted;
    start_up();
    apb_write(REG_SCRATCH, 32'hdead_beef);
    traffic_random();
    send_random(40, 30, 20, 0);
    wait_cycles(150);

    @(negedge pclk);
    apb_presetn = 0;
    repeat (5) @(negedge pclk);
    apb_presetn = 1;
    apb_check(REG_CTRL, 0);
    apb_check(REG_SCRATCH, 0);
    send_random(8, 100, 0, 0);

    // the reset value of CTRL reaches the core side, accepted tiles complete
    repeat (6) @(negedge pclk);
    accepted = accepted_count;
    while (!model.idle() && closed < 20000) begin
      @(negedge clk_core);
      closed++;
      if (core_desc_ready !== 1'b0) begin
        fail("core_desc_ready high after an APB reset cleared ENABLE");
        break;
      end
    end
    wait_cycles(100);
    if (accepted_count != accepted || core_desc_ready !== 1'b0) fail("descriptor accepted after an APB reset cleared ENABLE");
    if (core.empty()) fail("no descriptor was left waiting at the APB reset");
    apb_check(REG_STATUS, 0, 32'h1);
    apb_write(REG_CTRL, 1);
    wait_idle();
    check_counters();
  endtask

  task automatic test_errors();
    bit [31:0] value;
    tlsu_desc desc;
    int accepted;
    int k = 0;
    start_up();

    // every rule, between valid tiles
    traffic_random();
    while (k < 14) begin
      desc = gen.error(k % 11);
      if (k == 11) begin
        desc.op = OP_LOAD;
        desc.esize = 3;
      end
      if (k == 12) begin
        desc.op = OP_TRANSPOSE;
        desc.esize = 0;
        desc.bytes = 17;
      end
      if (k == 13) begin
        desc.op = OP_TRANSPOSE;
        desc.esize = 1;
        desc.bytes = 33;
      end
      if (!desc.is_error()) fail("bench built a valid descriptor for an error case");
      send(desc);
      if (k % 2 == 0) send(make_desc(OP_TRANSPOSE, gen.base(0), 64, 16, 16 << (k % 3), k % 3, k % 8));
      k++;
    end
    send_random(40, 20, 20, 35);
    wait_idle();
    if (model.completions[STATUS_ERROR] < 14) fail("error descriptors did not complete with status 1");
    check_counters();

    // the descriptor that takes the queue entry of an error is judged with its own range, in either order
    traffic_defaults();
    ack_min = 60;
    ack_max = 60;
    for (int order = 0; order < 2; order++) begin
      tlsu_desc store = make_desc(OP_STORE, gen.region + 48'h30000, 64, 1, 64, 0, 3);
      tlsu_desc load = make_desc(OP_LOAD, gen.region + 48'h30000, 64, 1, 64, 0, 4);
      send(make_desc(3, gen.region + 48'h70000, 64, 1, 64, 0, 0));
      wait_idle();
      for (int n = 0; n < 3; n++) begin
        send(make_desc(OP_LOAD, gen.region + 48'h38000, 64, 1, 64, 0, 5));
        wait_idle();
      end
      if (order == 0) begin
        send(store);
        send(load);
        expect_held(store, load, "load after a store in the queue entry of an error");
      end else begin
        delay_answers(load, 60);
        send(load);
        send(store);
        expect_held(load, store, "store after a load in the queue entry of an error");
      end
      wait_idle();
      return_delay_lines.delete();
    end

    // register map
    apb_check(REG_CTRL, 1);
    apb_write(REG_CTRL, 32'hffff_ffff);
    apb_check(REG_CTRL, 1);
    apb_write(REG_SCRATCH, 32'ha5a5_5a5a);
    apb_check(REG_SCRATCH, 32'ha5a5_5a5a);
    apb_write(REG_SCRATCH, 32'h0f1e_2d3c);
    apb_check(REG_SCRATCH, 32'h0f1e_2d3c);
    apb_read(REG_CONFIG, value);
    if (value[7:0] < 32 || value[7:0] > 64 || value[31:8] != 0) fail($sformatf("CONFIG reads %h", value));
    apb_write(REG_CONFIG, ~value);
    apb_check(REG_CONFIG, value);
    apb_write(REG_STATUS, '1);
    apb_check(REG_STATUS, 0);
    apb_write(REG_TILES, 32'h1234);
    apb_check(REG_TILES, 32'(model.tiles_done));
    apb_write(REG_LINES, 32'h1234);
    apb_check(REG_LINES, 32'(model.lines_counted));
    apb_write(REG_FAULT_INFO, '1);
    apb_check(REG_FAULT_INFO, 0, 32'h8000_0000);
    apb_read(12'h01c, value, 1);
    apb_write(12'h020, 1, 1);
    apb_read(12'h800, value, 1);
    apb_read(12'hffc, value, 1);
    apb_check(REG_SCRATCH, 32'h0f1e_2d3c);

    // ENABLE low closes the descriptor port
    traffic_defaults();
    apb_write(REG_CTRL, 0);
    repeat (8) @(negedge pclk);
    accepted = accepted_count;
    desc = make_desc(OP_LOAD, gen.region + 48'h100, 64, 4, 64, 0, 3);
    send(desc);
    k = 0;
    while (k < 300) begin
      @(negedge clk_core);
      if (core_desc_ready !== 1'b0) begin
        fail("core_desc_ready high with ENABLE 0");
        break;
      end
      k++;
    end
    if (accepted_count != accepted) fail("descriptor accepted with ENABLE 0");
    apb_write(REG_CTRL, 1);
    wait_done(desc, 500);

    // BUSY while a tile waits on L1D
    req_hold = 1;
    desc = make_desc(OP_LOAD, gen.region + 48'h200, 64, 4, 64, 0, 4);
    send(desc);
    wait_accepted(desc);
    apb_check(REG_STATUS, 1, 32'h7);
    req_hold = 0;
    wait_idle();

    // LINES read back to back while dropped returns arrive
    wait_cycles(30);
    k = 0;
    stray_period = 10;
    for (int n = 0; n < 48; n++) begin
      apb_read(REG_LINES, value);
      if (value != 32'(model.lines_counted)) begin
        if (k < 3) fail($sformatf("LINES reads %0d with dropped returns arriving, expected %0d", value, model.lines_counted));
        k++;
      end
    end
    stray_period = 0;
    wait_cycles(30);
    if (k > 0) fail($sformatf("%0d of 48 reads of LINES counted a dropped return", k));
    if (strays_sent < 20) fail($sformatf("only %0d dropped returns sent", strays_sent));

    check_counters();
  endtask

  task automatic test_random();
    int k = 0;
    start_up();
    traffic_random();
    desc_gap_percent = 10;
    sb_random = 1;
    sb_percent = 3;
    auto_replay = 1;
    auto_delay = 3;
    auto_cancel_percent = 10;
    auto_fix_percent = 70;
    while (k < 4) begin
      send_random(30, 35, 25, 6, 8);
      req_ready_percent[0] = $urandom_range(100, 20);
      req_ready_percent[1] = $urandom_range(100, 20);
      st_ready_percent[0] = $urandom_range(100, 20);
      st_ready_percent[1] = $urandom_range(100, 20);
      k++;
    end
    wait_idle(40000);
    sb_random = 0;
    sb_valid_next = 0;
    load_fault_lines.delete();
    store_fault_lines.delete();
    check_counters();
  endtask

  // cases from the protocol models, each against the variant of the plan that failed it
  task automatic test_protocol();
    tlsu_desc load;
    tlsu_desc store;
    line_t line;
    start_up();
    hit_min = 2;
    hit_max = 10;
    returns_in_order = 0;

    // an entry that rises in the accepting cycle is in the set, not only one seen a cycle before
    load = make_desc(OP_LOAD, gen.region + 48'h100, 64, 4, 64, 0, 1);
    line = load.row_line(1, 0);
    sb_line_next[3] = line;
    sb_valid_next[3] = 1;
    send(load);
    wait_cycles(60);
    if (model.find_tag(load.tag) == null || model.find_tag(load.tag).accept_cycle != entry_rise_cycle[3])
      fail("descriptor was not accepted in the cycle its entry rose");
    if (!in_flight(load)) fail("load passed an entry that rose in its accepting cycle");
    model.memory.write(line, '1, {16{$urandom}});
    sb_valid_next[3] = 0;
    wait_done(load, 300);

    store = make_desc(OP_STORE, gen.region + 48'h400, 64, 4, 64, 0, 2);
    line = store.row_line(2, 0);
    sb_line_next[8] = line;
    sb_valid_next[8] = 1;
    send(store);
    wait_cycles(60);
    if (!in_flight(store)) fail("store passed an entry that rose in its accepting cycle");
    model.memory.write(line, '1, {16{$urandom}});
    sb_valid_next[8] = 0;
    wait_done(store, 300);

    // a two-line store row waits for an entry on its line B
    store = make_desc(OP_STORE, gen.region + 48'h820, 128, 4, 64, 0, 3);
    line = store.row_line(3, 1);
    sb_line_next[11] = line;
    sb_valid_next[11] = 1;
    wait_cycles(2);
    send(store);
    wait_cycles(80);
    if (!in_flight(store)) fail("store row passed an entry on its line B");
    model.memory.write(line, '1, {16{$urandom}});
    sb_valid_next[11] = 0;
    wait_done(store, 300);

    // two faulted tiles and the handler stores of each, in the order the reports come
    load = make_desc(OP_LOAD, gen.region + 48'h2000, 64, 16, 64, 0, 1);
    store = make_desc(OP_LOAD, gen.region + 48'h3000, 64, 2, 64, 0, 2);
    load_fault_lines[load.row_line(8, 0)] = 1;
    return_delay_lines[load.row_line(8, 0)] = 100;
    for (int r = 9; r < 16; r++) return_delay_lines[load.row_line(r, 0)] = 150;
    load_fault_lines[store.row_line(0, 0)] = 1;
    send(load);
    send(store);
    wait_fault();
    return_delay_lines.delete();
    if (fault_pending_tag == store.tag) begin
      $display("younger fault reported first");
      fix_row(store, 0);
      sb_line_next[4] = store.row_line(0, 0);
      sb_line_next[5] = store.row_line(1, 0);
      sb_valid_next[5:4] = 2'b11;
      wait_cycles(2);
      answer(0);
      expect_fault(load.tag, 8, 0);
    end else begin
      $display("older fault reported first");
      fault_is(load.tag, 8, 0);
    end
    fix_row(load, 8);
    sb_line_next[6] = store.row_line(1, 0);
    sb_valid_next[6] = 1;
    wait_cycles(2);
    answer(0);
    if (sb_valid_next[4] == 0) begin
      expect_fault(store.tag, 0, 0);
      fix_row(store, 0);
      sb_line_next[4] = store.row_line(0, 0);
      sb_valid_next[4] = 1;
      wait_cycles(2);
      answer(0);
    end
    wait_cycles(30);
    model.memory.write(store.row_line(0, 0), '1, {16{$urandom}});
    sb_valid_next[4] = 0;
    if (sb_valid_next[5]) begin
      model.memory.write(store.row_line(1, 0), '1, {16{$urandom}});
      sb_valid_next[5] = 0;
    end
    wait_cycles(60);
    if (!in_flight(store)) fail("replay passed a handler store of the other tile's fault");
    model.memory.write(store.row_line(1, 0), '1, {16{$urandom}});
    sb_valid_next[6] = 0;
    wait_idle();

    // a younger load of other lines waits on a program store that the core drains only once an older store tile completes
    store = make_desc(OP_STORE, gen.region + 48'h140000, 64, 16, 64, 0, 1);
    load = make_desc(OP_LOAD, gen.region + 48'h141000, 64, 16, 64, 0, 2);
    line = load.row_line(0, 0);
    delay_answers(store, 60);
    send(store);
    wait_accepted(store);
    sb_line_next[9] = line;
    sb_valid_next[9] = 1;
    wait_cycles(2);
    send(load);
    wait_done(store, 600);
    if (!in_flight(load)) fail("load passed a program store of its set");
    model.memory.write(line, '1, {16{$urandom}});
    sb_valid_next[9] = 0;
    wait_done(load, 600);
    ack_delay_lines.delete();

    // both lanes ask for one line in one cycle
    send(make_desc(OP_LOAD, gen.region + 48'hc00, 4, 16, 4, 0, 4));
    send(make_desc(OP_TRANSPOSE, gen.region + 48'hc00, 0, 16, 16, 0, 5));
    wait_idle();

    // a store tile and a load of its lines, both with two-line rows, on random ready
    traffic_random();
    store = make_desc(OP_STORE, gen.region + 48'h1010, 32, 16, 64, 0, 6);
    send(store);
    send(make_desc(OP_LOAD, gen.region + 48'h1010, 32, 16, 64, 0, 7));
    wait_idle();
    store = make_desc(OP_STORE, gen.region + 48'h101010, 32, 16, 64, 0, 6);
    load = make_desc(OP_LOAD, gen.region + 48'h101250, 32, 16, 64, 0, 7);
    delay_last_row(store, 100);
    send(store);
    send(load);
    expect_overtake(store, load, "load of other two-line rows beside a store");
    wait_idle();
    ack_delay_lines.delete();
    send_random(20, 30, 30, 0);
    wait_idle();
    check_counters();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "transpose": test_transpose();
      "misses": test_misses();
      "order": test_order();
      "stores": test_stores();
      "fault": test_fault();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "errors": test_errors();
      "random": test_random();
      "protocol": test_protocol();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
