`timescale 1ps/1ps

module tb_wr_chain;

  logic          clk_core = 1'b0;
  logic          rst_core_n = 1'b0;
  // the ports open at the edge after the one that samples the reset high, a
  // register as in the reset controller, without its stretch
  logic          port_open = 1'b0;

  always @(posedge clk_core) begin
    port_open <= rst_core_n;
  end

  logic          scan_en = 1'b0;
  logic [7:0]    wr_valid = '0;
  logic [23:0]   wr_treg = '0;
  logic [7:0]    wr_col = '0;
  logic [31:0]   wr_index = '0;
  logic [15:0]   wr_esize = '0;
  logic [55:0]   wr_count = '0;
  logic [4095:0] wr_data = '0;
  logic [1:0]    chain_valid;
  logic [5:0]    chain_treg;
  logic [1:0]    chain_col;
  logic [7:0]    chain_index;
  logic [3:0]    chain_esize;
  logic [13:0]   chain_count;
  logic [1023:0] chain_data;
  logic [1:0]    trf_wr_valid;
  logic [5:0]    trf_wr_treg;
  logic [1:0]    trf_wr_col;
  logic [7:0]    trf_wr_index;
  logic [3:0]    trf_wr_esize;
  logic [127:0]  trf_wr_mask;
  logic [1023:0] trf_wr_data;

  // each lane's partitions merge their writes with an OR on the way east
  always_comb begin
    chain_valid = '0;
    chain_treg = '0;
    chain_col = '0;
    chain_index = '0;
    chain_esize = '0;
    chain_count = '0;
    chain_data = '0;
    for (int p = 0; p < 8; p++) begin
      chain_valid[p/4] |= wr_valid[p];
      chain_treg[3*(p/4) +: 3] |= wr_treg[3*p +: 3];
      chain_col[p/4] |= wr_col[p];
      chain_index[4*(p/4) +: 4] |= wr_index[4*p +: 4];
      chain_esize[2*(p/4) +: 2] |= wr_esize[2*p +: 2];
      chain_count[7*(p/4) +: 7] |= wr_count[7*p +: 7];
      chain_data[512*(p/4) +: 512] |= wr_data[512*p +: 512];
    end
  end

  tlsu_wr_chain dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .port_open    (port_open),
    .scan_en      (scan_en),
    .wr_valid     (chain_valid),
    .wr_treg      (chain_treg),
    .wr_col       (chain_col),
    .wr_index     (chain_index),
    .wr_esize     (chain_esize),
    .wr_count     (chain_count),
    .wr_data      (chain_data),
    .trf_wr_valid (trf_wr_valid),
    .trf_wr_treg  (trf_wr_treg),
    .trf_wr_col   (trf_wr_col),
    .trf_wr_index (trf_wr_index),
    .trf_wr_esize (trf_wr_esize),
    .trf_wr_mask  (trf_wr_mask),
    .trf_wr_data  (trf_wr_data)
  );

  always #455 clk_core = !clk_core;

  int errors = 0;
  int rows = 0;
  int columns = 0;
  bit stale_fields = $test$plusargs("stale_fields");

  // mask written out byte by byte, as the interface states it
  function automatic logic [63:0] expected_mask(input logic column, input logic [1:0] esize, input logic [6:0] count);
    logic [63:0] mask;
    int element_bytes;
    mask = '0;
    element_bytes = 1 << esize;
    if (!column) begin
      for (int j = 0; j < count; j++) begin
        mask[j] = 1'b1;
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        for (int b = 0; b < element_bytes; b++) begin
          if (i * element_bytes + b < count) begin
            mask[4 * i + b] = 1'b1;
          end
        end
      end
    end
    return mask;
  endfunction

  // the write of each lane sampled at the previous edge, and the one before it, which the port shows
  logic [1:0]   sent_valid = '0;
  logic [2:0]   sent_treg [2];
  logic         sent_column [2];
  logic [3:0]   sent_index [2];
  logic [1:0]   sent_esize [2];
  logic [6:0]   sent_count [2];
  logic [511:0] sent_data [2];
  logic [1:0]   due_valid = '0;
  logic [2:0]   due_treg [2];
  logic         due_column [2];
  logic [3:0]   due_index [2];
  logic [1:0]   due_esize [2];
  logic [6:0]   due_count [2];
  logic [511:0] due_data [2];

  logic started = 1'b0;

  always @(posedge clk_core) begin
    for (int lane = 0; lane < 2 && started; lane++) begin
      if (trf_wr_valid[lane] !== due_valid[lane]) begin
        $error("lane %0d: trf_wr_valid %b, expected %b", lane, trf_wr_valid[lane], due_valid[lane]);
        errors++;
      end else if (due_valid[lane]) begin
        if (due_column[lane]) begin
          columns++;
        end else begin
          rows++;
        end
        if (trf_wr_treg[3*lane +: 3] !== due_treg[lane] || trf_wr_col[lane] !== due_column[lane]
            || trf_wr_index[4*lane +: 4] !== due_index[lane] || trf_wr_esize[2*lane +: 2] !== due_esize[lane]) begin
          $error("lane %0d: wrong treg, col, index or esize", lane);
          errors++;
        end
        if (trf_wr_data[512*lane +: 512] !== due_data[lane]) begin
          $error("lane %0d: wrong data", lane);
          errors++;
        end
        if (trf_wr_mask[64*lane +: 64] !== expected_mask(due_column[lane], due_esize[lane], due_count[lane])) begin
          $error("lane %0d: mask %h for col %b esize %0d count %0d", lane, trf_wr_mask[64*lane +: 64],
                 due_column[lane], due_esize[lane], due_count[lane]);
          errors++;
        end
      end
    end
    due_valid = sent_valid & {2{rst_core_n && port_open}};
    due_treg = sent_treg;
    due_column = sent_column;
    due_index = sent_index;
    due_esize = sent_esize;
    due_count = sent_count;
    due_data = sent_data;
    for (int lane = 0; lane < 2; lane++) begin
      sent_valid[lane] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        int p;
        p = 4 * lane + c;
        if (wr_valid[p] && rst_core_n) begin
          sent_valid[lane] = 1'b1;
          sent_treg[lane] = wr_treg[3*p +: 3];
          sent_column[lane] = wr_col[p];
          sent_index[lane] = wr_index[4*p +: 4];
          sent_esize[lane] = wr_esize[2*p +: 2];
          sent_count[lane] = wr_count[7*p +: 7];
          sent_data[lane] = wr_data[512*p +: 512];
        end
      end
    end
    started = 1'b1;
  end

  initial begin
    repeat (4) @(posedge clk_core);
    for (int cycle = 0; cycle < 6000; cycle++) begin
      #100;
      rst_core_n = !(cycle >= 3000 && cycle < 3010) && cycle >= 1;
      wr_valid = '0;
      for (int p = 0; p < 8; p++) begin
        logic [1:0] esize;
        logic       column;
        esize = 2'($urandom_range(0, 2));
        column = 1'($urandom);
        wr_treg[3*p +: 3] = 3'($urandom);
        wr_col[p] = column;
        wr_index[4*p +: 4] = 4'($urandom);
        wr_esize[2*p +: 2] = esize;
        wr_count[7*p +: 7] = column ? 7'($urandom_range(1, 16 << esize)) : 7'($urandom_range(1, 64));
        for (int word = 0; word < 16; word++) begin
          wr_data[512*p+32*word +: 32] = $urandom;
        end
      end
      // at most one partition of a lane writes in a cycle
      for (int lane = 0; lane < 2; lane++) begin
        int choice;
        choice = $urandom_range(0, 5);
        if (choice < 4) begin
          wr_valid[4*lane+choice] = 1'b1;
        end
      end

      // idle partitions drive their outputs low, unless +stale_fields asks for the wrong case
      for (int p = 0; p < 8 && !stale_fields; p++) begin
        if (!wr_valid[p]) begin
          wr_treg[3*p +: 3] = '0;
          wr_col[p] = 1'b0;
          wr_index[4*p +: 4] = '0;
          wr_esize[2*p +: 2] = '0;
          wr_count[7*p +: 7] = '0;
          wr_data[512*p +: 512] = '0;
        end
      end
      @(posedge clk_core);
    end
    $display("tb_wr_chain: %0d row writes, %0d column writes", rows, columns);
    if (errors == 0) begin
      $display("tb_wr_chain: PASS");
    end else begin
      $error("tb_wr_chain: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
