`timescale 1ps/1ps

module tb_store_merge;

  logic          clk_core = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [7:0]    st_valid = '0;
  logic [1023:0] st_data = '0;
  logic [127:0]  st_be = '0;
  logic [15:0]   st_slice = '0;
  logic [7:0]    st_half = '0;
  logic [7:0]    st_last = '0;
  logic [1:0]    stq_push = '0;
  logic [3:0]    stq_part = '0;
  logic [83:0]   stq_line = '0;
  logic [1:0]    stq_two = '0;
  logic [7:0]    stq_tile = '0;
  logic [7:0]    stq_row = '0;
  logic [7:0]    st_room;
  logic [1:0]    l1d_st_valid;
  logic [1:0]    l1d_st_ready = '0;
  logic [83:0]   l1d_st_line;
  logic [17:0]   l1d_st_tag;
  logic [127:0]  l1d_st_be;
  logic [1023:0] l1d_st_data;

  wire pin_rst_n = rst_core_n;


  tlsu_store_merge dut (.*);

  always #455 clk_core = !clk_core;

  typedef struct {
    logic [41:0]  line;
    logic [8:0]   tag;
    logic [63:0]  be;
    logic [511:0] data;
  } store_line_t;

  // lines each partition will emit, and lines expected on l1d_st
  store_line_t pending_lines [8][$];
  store_line_t expected_lines [8][$];
  int          emit_at [8];
  int          cycle = 0;
  int          errors = 0;
  int          issued = 0;
  int          two_line_rows = 0;
  int          stalled_cycles = 0;
  int          ready_percent = 100;
  logic        generating = 1'b0;

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int word = 0; word < 16; word++) begin
      line[32*word +: 32] = $urandom;
    end
    return line;
  endfunction

  // a row of n bytes at line offset o, as the partition's aligner emits it
  task automatic make_row(input int p);
    int          offset;
    int          bytes;
    logic [41:0] line;
    logic [3:0]  tile;
    logic [3:0]  row;
    logic        two;
    store_line_t first;
    store_line_t second;
    offset = $urandom_range(0, 63);
    bytes = $urandom_range(1, 64);
    if ($urandom_range(0, 3) == 0) begin
      offset = 0;
      bytes = 64;
    end
    line = {$urandom, 10'($urandom)};
    if ($urandom_range(0, 15) == 0) begin
      line = '1;
    end
    tile = 4'($urandom);
    row = {1'($urandom), 2'(p % 4), 1'(p / 4)};
    two = offset + bytes > 64;
    first.line = line;
    first.tag = {tile, row, 1'b0};
    first.data = random_line();
    first.be = '0;
    for (int j = offset; j < 64 && j < offset + bytes; j++) begin
      first.be[j] = 1'b1;
    end
    pending_lines[p].push_back(first);
    expected_lines[p].push_back(first);
    if (two) begin
      two_line_rows++;
      second.line = line + 42'd1;
      second.tag = {tile, row, 1'b1};
      second.data = random_line();
      second.be = '0;
      for (int j = 0; j < offset + bytes - 64; j++) begin
        second.be[j] = 1'b1;
      end
      pending_lines[p].push_back(second);
      expected_lines[p].push_back(second);
    end
    stq_push[p / 4] = 1'b1;
    stq_part[2*(p/4) +: 2] = 2'(p % 4);
    stq_line[42*(p/4) +: 42] = line;
    stq_two[p / 4] = two;
    stq_tile[4*(p/4) +: 4] = tile;
    stq_row[4*(p/4) +: 4] = row;
    emit_at[p] = cycle + $urandom_range(1, 10);
  endtask

  // control and partitions, driven just after each edge
  initial begin
    forever begin
      @(posedge clk_core);
      #100;
      cycle++;
      stq_push = '0;
      st_valid = '0;
      st_last = '0;
      for (int lane = 0; lane < 2; lane++) begin
        int first_choice;
        first_choice = $urandom_range(0, 3);
        for (int step = 0; step < 4 && generating; step++) begin
          int p;
          p = 4 * lane + (first_choice + step) % 4;
          if (!stq_push[lane] && st_room[p] && pending_lines[p].size() == 0 && $urandom_range(0, 2) == 0) begin
            make_row(p);
          end
        end
      end
      for (int p = 0; p < 8; p++) begin
        if (pending_lines[p].size() != 0 && cycle >= emit_at[p]) begin
          int slice;
          slice = cycle - emit_at[p];
          st_valid[p] = 1'b1;
          st_slice[2*p +: 2] = 2'(slice);
          st_half[p] = pending_lines[p][0].tag[0];
          st_data[128*p +: 128] = pending_lines[p][0].data[128*slice +: 128];
          st_be[16*p +: 16] = pending_lines[p][0].be[16*slice +: 16];
          if (slice == 3) begin
            void'(pending_lines[p].pop_front());
            st_last[p] = pending_lines[p].size() == 0;
            emit_at[p] = cycle + 1;
          end
        end else begin
          st_slice[2*p +: 2] = 2'($urandom);
          st_data[128*p +: 128] = {4{$urandom}};
          st_be[16*p +: 16] = 16'($urandom);
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        l1d_st_ready[lane] = $urandom_range(1, 100) <= ready_percent;
      end
    end
  end

  // l1d_st checks at each edge
  logic [1:0]    held_valid = '0;
  logic [83:0]   held_line;
  logic [17:0]   held_tag;
  logic [127:0]  held_be;
  logic [1023:0] held_data;
  int            passed_over [8];

  always @(posedge clk_core) begin
    for (int lane = 0; lane < 2 && rst_core_n; lane++) begin
      if (held_valid[lane] && (l1d_st_valid[lane] !== 1'b1 || l1d_st_line[42*lane +: 42] !== held_line[42*lane +: 42]
          || l1d_st_tag[9*lane +: 9] !== held_tag[9*lane +: 9] || l1d_st_be[64*lane +: 64] !== held_be[64*lane +: 64]
          || l1d_st_data[512*lane +: 512] !== held_data[512*lane +: 512])) begin
        $error("lane %0d: store line changed before it was taken", lane);
        errors++;
      end
      if (l1d_st_valid[lane] !== 1'b0 && l1d_st_valid[lane] !== 1'b1) begin
        $error("lane %0d: l1d_st_valid unknown", lane);
        errors++;
      end
      if (l1d_st_valid[lane] && !l1d_st_ready[lane]) begin
        stalled_cycles++;
      end
      if (l1d_st_valid[lane] && l1d_st_ready[lane]) begin
        logic [3:0] row;
        int         p;
        row = l1d_st_tag[9*lane+1 +: 4];
        p = 4 * row[0] + row[2:1];
        issued++;
        if (row[0] != 1'(lane)) begin
          $error("lane %0d: row %0d of the other lane", lane, row);
          errors++;
        end else if (expected_lines[p].size() == 0) begin
          $error("lane %0d: line for partition %0d, which has none", lane, p);
          errors++;
        end else begin
          store_line_t expected;
          expected = expected_lines[p].pop_front();
          if (l1d_st_line[42*lane +: 42] !== expected.line || l1d_st_tag[9*lane +: 9] !== expected.tag
              || l1d_st_be[64*lane +: 64] !== expected.be || l1d_st_data[512*lane +: 512] !== expected.data) begin
            $error("lane %0d: partition %0d line %h tag %h, expected line %h tag %h", lane, p, l1d_st_line[42*lane +: 42],
                   l1d_st_tag[9*lane +: 9], expected.line, expected.tag);
            errors++;
          end
          if (l1d_st_be[64*lane +: 64] == '0) begin
            $error("lane %0d: line with no byte enabled", lane);
            errors++;
          end
        end
      end
    end
    // a line offered to the lane waits for at most three others
    for (int p = 0; p < 8 && rst_core_n; p++) begin
      if (dut.head_full[p] && !dut.take[p] && |dut.take[4*(p/4) +: 4]) begin
        passed_over[p]++;
        if (passed_over[p] > 3) begin
          $error("partition %0d passed over %0d times", p, passed_over[p]);
          errors++;
        end
      end
      if (!dut.head_full[p] || dut.take[p]) begin
        passed_over[p] = 0;
      end
    end
    held_valid = l1d_st_valid & ~l1d_st_ready & {2{rst_core_n}};
    held_line = l1d_st_line;
    held_tag = l1d_st_tag;
    held_be = l1d_st_be;
    held_data = l1d_st_data;
  end

  task automatic run(input int cycles, input int percent);
    ready_percent = percent;
    generating = 1'b1;
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic drain();
    generating = 1'b0;
    ready_percent = 100;
    repeat (100) @(posedge clk_core);
    for (int p = 0; p < 8; p++) begin
      if (expected_lines[p].size() != 0 || !st_room[p]) begin
        $error("partition %0d: %0d lines left, room %b", p, expected_lines[p].size(), st_room[p]);
        errors++;
      end
    end
  endtask

  initial begin
    for (int p = 0; p < 8; p++) begin
      passed_over[p] = 0;
      emit_at[p] = 0;
    end
    repeat (4) @(posedge clk_core);
    #100;
    rst_core_n = 1'b1;
    run(3000, 100);
    run(3000, 50);
    run(3000, 10);
    run(2000, 0);
    run(3000, 90);
    drain();

    // core reset in mid-traffic
    run(500, 60);
    #100;
    rst_core_n = 1'b0;
    generating = 1'b0;
    repeat (5) @(posedge clk_core);
    if (l1d_st_valid !== 2'b00 || st_room !== 8'h00) begin
      $error("reset: l1d_st_valid %b, st_room %h", l1d_st_valid, st_room);
      errors++;
    end
    for (int p = 0; p < 8; p++) begin
      pending_lines[p].delete();
      expected_lines[p].delete();
    end
    #100;
    rst_core_n = 1'b1;
    run(3000, 70);
    drain();

    $display("tb_store_merge: %0d lines issued, %0d two-line rows, %0d stalled cycles", issued, two_line_rows, stalled_cycles);
    if (errors == 0) begin
      $display("tb_store_merge: PASS");
    end else begin
      $error("tb_store_merge: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
