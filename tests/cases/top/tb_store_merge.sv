`timescale 1ps/1ps

// Unit test of the store merge. A model of the address generator and the
// partitions sends store rows: each row's merge entry first, then its lines
// slice by slice, with no two lines of one lane completing in the same cycle
// and no more lines in flight in a lane than the merge holds, as the address
// generator keeps them. The test checks every line on l1d_st, in the order in
// which the lines completed, that a line shown stays until it is taken, that
// st_accepted and st_accepted_tile name each taken line the cycle after, that
// each row gives one st_row_done, and that nothing is shown while the ports
// are closed.
module tb_store_merge;

  localparam int StoreLines = 18;

  logic          clk_core = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          port_open = 1'b0;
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
  logic [1:0]    st_accepted;
  logic [7:0]    st_accepted_tile;
  logic [7:0]    st_row_done;
  logic [1:0]    l1d_st_valid;
  logic [1:0]    l1d_st_ready = '0;
  logic [83:0]   l1d_st_line;
  logic [17:0]   l1d_st_tag;
  logic [127:0]  l1d_st_be;
  logic [1023:0] l1d_st_data;

  wire pin_rst_n = rst_core_n;

  tlsu_store_merge #(.StoreLines(StoreLines)) dut (.*);

  always #455 clk_core = !clk_core;

  typedef struct {
    logic [41:0]  line;
    logic [8:0]   tag;
    logic [63:0]  be;
    logic [511:0] data;
    bit           last;
    int           start;
  } store_line_t;

  // lines each partition will emit, in order, each with the cycle of its first slice
  store_line_t emit_lines [8][$];
  // lines expected on l1d_st, by the cycle in which they complete
  store_line_t expected [2][int];
  // cycles in which a line of the lane completes
  bit          completes [2][int];
  // the cycle after which a partition's next line may start
  int          part_free [8];
  int          rows_queued [8];
  int          rows_done_due [8];
  int          lines_out [2];
  int          cycle = 0;
  int          errors = 0;
  int          taken = 0;
  int          rows_sent = 0;
  int          two_line_rows = 0;
  int          stalled_cycles = 0;
  int          ready_percent = 100;
  bit          generating = 1'b0;

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int word = 0; word < 16; word++) begin
      line[32*word +: 32] = $urandom;
    end
    return line;
  endfunction

  // the first cycle from which a line of the lane may start in partition p
  // and complete in a cycle of its own, with line B right behind line A
  function automatic int first_start(int p, bit two);
    int lane = p / 4;
    int start = (part_free[p] > cycle + 1) ? part_free[p] : cycle + 1;
    while (completes[lane].exists(start + 4) || (two && completes[lane].exists(start + 8))) begin
      start++;
    end
    return start;
  endfunction

  // a row of n bytes at line offset o, as the partition's aligner emits it
  task automatic make_row(input int p);
    int          lane = p / 4;
    int          offset;
    int          bytes;
    int          start;
    logic [41:0] line;
    logic [3:0]  tile;
    logic [3:0]  row;
    bit          two;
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
    row = {1'($urandom), 2'(p % 4), 1'(lane)};
    two = offset + bytes > 64;
    start = first_start(p, two);
    first.line = line;
    first.tag = {tile, row, 1'b0};
    first.data = random_line();
    first.be = '0;
    for (int j = offset; j < 64 && j < offset + bytes; j++) begin
      first.be[j] = 1'b1;
    end
    first.last = !two;
    first.start = start;
    emit_lines[p].push_back(first);
    completes[lane][start + 4] = 1'b1;
    expected[lane][start + 4] = first;
    if (two) begin
      two_line_rows++;
      second.line = line + 42'd1;
      second.tag = {tile, row, 1'b1};
      second.data = random_line();
      second.be = '0;
      for (int j = 0; j < offset + bytes - 64; j++) begin
        second.be[j] = 1'b1;
      end
      second.last = 1'b1;
      second.start = start + 4;
      emit_lines[p].push_back(second);
      completes[lane][start + 8] = 1'b1;
      expected[lane][start + 8] = second;
    end
    part_free[p] = start + (two ? 8 : 4);
    rows_queued[p]++;
    rows_sent++;
    lines_out[lane] += two ? 2 : 1;
    stq_push[lane] = 1'b1;
    stq_part[2*lane +: 2] = 2'(p % 4);
    stq_line[42*lane +: 42] = line;
    stq_two[lane] = two;
    stq_tile[4*lane +: 4] = tile;
    stq_row[4*lane +: 4] = row;
  endtask

  // the address generator and the partitions, driven just after each edge
  initial begin
    forever begin
      @(posedge clk_core);
      #100;
      cycle++;
      stq_push = '0;
      st_valid = '0;
      st_last = '0;
      for (int lane = 0; lane < 2; lane++) begin
        int p;
        p = 4 * lane + $urandom_range(0, 3);
        if (generating && rows_queued[p] < 4 && lines_out[lane] <= StoreLines - 2 && $urandom_range(0, 2) == 0) begin
          make_row(p);
        end
      end
      for (int p = 0; p < 8; p++) begin
        if (emit_lines[p].size() != 0 && cycle >= emit_lines[p][0].start) begin
          int slice;
          slice = cycle - emit_lines[p][0].start;
          st_valid[p] = 1'b1;
          st_slice[2*p +: 2] = 2'(slice);
          st_half[p] = emit_lines[p][0].tag[0];
          st_data[128*p +: 128] = emit_lines[p][0].data[128*slice +: 128];
          st_be[16*p +: 16] = emit_lines[p][0].be[16*slice +: 16];
          st_last[p] = slice == 3 && emit_lines[p][0].last;
          if (slice == 3) begin
            if (emit_lines[p][0].last) rows_done_due[p]++;
            void'(emit_lines[p].pop_front());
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
  logic [1:0]    taken_last = '0;
  logic [7:0]    taken_tile_last;

  always @(posedge clk_core) begin
    for (int lane = 0; lane < 2 && rst_core_n; lane++) begin
      // a line shown may drop only when the ports close
      if (held_valid[lane] && port_open && (l1d_st_valid[lane] !== 1'b1 || l1d_st_line[42*lane +: 42] !== held_line[42*lane +: 42]
          || l1d_st_tag[9*lane +: 9] !== held_tag[9*lane +: 9] || l1d_st_be[64*lane +: 64] !== held_be[64*lane +: 64]
          || l1d_st_data[512*lane +: 512] !== held_data[512*lane +: 512])) begin
        $error("lane %0d: store line changed before it was taken", lane);
        errors++;
      end
      if (l1d_st_valid[lane] !== 1'b0 && l1d_st_valid[lane] !== 1'b1) begin
        $error("lane %0d: l1d_st_valid unknown", lane);
        errors++;
      end
      if (!port_open && l1d_st_valid[lane] !== 1'b0) begin
        $error("lane %0d: l1d_st_valid high while the ports are closed", lane);
        errors++;
      end
      // a taken line is reported the cycle after, with its tile
      if (st_accepted[lane] !== taken_last[lane]
          || (taken_last[lane] && st_accepted_tile[4*lane +: 4] !== taken_tile_last[4*lane +: 4])) begin
        $error("lane %0d: st_accepted %b tile %h, expected %b tile %h", lane, st_accepted[lane],
               st_accepted_tile[4*lane +: 4], taken_last[lane], taken_tile_last[4*lane +: 4]);
        errors++;
      end
      if (l1d_st_valid[lane] && !l1d_st_ready[lane]) begin
        stalled_cycles++;
      end
      if (l1d_st_valid[lane] && l1d_st_ready[lane]) begin
        taken++;
        lines_out[lane]--;
        if (expected[lane].num() == 0) begin
          $error("lane %0d: line %h, none expected", lane, l1d_st_line[42*lane +: 42]);
          errors++;
        end else begin
          int          first;
          store_line_t line;
          void'(expected[lane].first(first));
          line = expected[lane][first];
          expected[lane].delete(first);
          if (first > cycle) begin
            $error("lane %0d: line taken before it completed", lane);
            errors++;
          end
          if (l1d_st_line[42*lane +: 42] !== line.line || l1d_st_tag[9*lane +: 9] !== line.tag
              || l1d_st_be[64*lane +: 64] !== line.be || l1d_st_data[512*lane +: 512] !== line.data) begin
            $error("lane %0d: line %h tag %h, expected line %h tag %h", lane, l1d_st_line[42*lane +: 42],
                   l1d_st_tag[9*lane +: 9], line.line, line.tag);
            errors++;
          end
        end
      end
    end
    for (int p = 0; p < 8 && rst_core_n; p++) begin
      if (st_row_done[p] === 1'b1) begin
        if (rows_done_due[p] == 0) begin
          $error("partition %0d: st_row_done with no row finished", p);
          errors++;
        end else begin
          rows_done_due[p]--;
          rows_queued[p]--;
        end
      end
    end
    taken_last = l1d_st_valid & l1d_st_ready & {2{rst_core_n}};
    taken_tile_last = {l1d_st_tag[17:14], l1d_st_tag[8:5]};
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
    repeat (200) @(posedge clk_core);
    for (int lane = 0; lane < 2; lane++) begin
      if (expected[lane].num() != 0 || lines_out[lane] != 0) begin
        $error("lane %0d: %0d lines left, %0d in flight", lane, expected[lane].num(), lines_out[lane]);
        errors++;
      end
    end
    for (int p = 0; p < 8; p++) begin
      if (rows_queued[p] != 0 || rows_done_due[p] != 0) begin
        $error("partition %0d: %0d rows without st_row_done", p, rows_queued[p]);
        errors++;
      end
    end
  endtask

  task automatic forget();
    for (int p = 0; p < 8; p++) begin
      emit_lines[p].delete();
      part_free[p] = 0;
      rows_queued[p] = 0;
      rows_done_due[p] = 0;
    end
    for (int lane = 0; lane < 2; lane++) begin
      expected[lane].delete();
      completes[lane].delete();
      lines_out[lane] = 0;
    end
  endtask

  initial begin
    forget();
    repeat (4) @(posedge clk_core);
    #100;
    rst_core_n = 1'b1;
    port_open = 1'b1;
    run(3000, 100);
    run(3000, 50);
    run(3000, 10);
    run(2000, 0);
    run(3000, 90);
    drain();

    // core reset in mid-traffic: the ports close at the edge that samples the
    // pin, two cycles ahead of the merge's own reset copy, and open again
    // some cycles after it ends
    run(500, 60);
    #100;
    port_open = 1'b0;
    generating = 1'b0;
    repeat (2) @(posedge clk_core);
    #100;
    rst_core_n = 1'b0;
    repeat (5) @(posedge clk_core);
    #100;
    forget();
    rst_core_n = 1'b1;
    repeat (5) @(posedge clk_core);
    #100;
    port_open = 1'b1;
    run(3000, 70);
    drain();

    $display("tb_store_merge: %0d rows, %0d of two lines, %0d lines taken, %0d stalled cycles",
             rows_sent, two_line_rows, taken, stalled_cycles);
    if (errors == 0) begin
      $display("tb_store_merge: PASS");
    end else begin
      $error("tb_store_merge: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
