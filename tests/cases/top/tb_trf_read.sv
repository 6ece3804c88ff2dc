`timescale 1ps/1ps

module tb_trf_read;

  logic          clk_core = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [7:0]    trd_start = '0;
  logic [23:0]   trd_treg = '0;
  logic [31:0]   trd_row = '0;
  logic [7:0]    trf_rd_valid;
  logic [23:0]   trf_rd_treg;
  logic [31:0]   trf_rd_row;
  logic [15:0]   trf_rd_slice;
  logic [1023:0] trf_rd_data = '0;
  logic [7:0]    trf_valid;
  logic [1023:0] trf_data;

  wire pin_rst_n = rst_core_n;
  wire port_rst_n = rst_core_n;
  wire port_open = rst_core_n;


  tlsu_trf_read dut (.*);

  always #455 clk_core = !clk_core;

  int errors = 0;
  int slices = 0;
  int edge_count = 0;

  function automatic logic [127:0] slice_value(input int p, input logic [2:0] treg, input logic [3:0] row, input logic [1:0] slice);
    return {4{8'(p), 5'd0, treg, 4'd0, row, 6'd0, slice, edge_count[7:0]}};
  endfunction

  // requests seen by the TRF model and slices expected by each partition
  logic [127:0] sampled_value [8][$];
  logic [127:0] expected_value [8][$];
  int           expected_edge [8][$];
  int           started_edge [8];
  logic [2:0]   started_treg [8];
  logic [3:0]   started_row [8];

  always @(posedge clk_core) begin
    edge_count++;
    for (int p = 0; p < 8; p++) begin
      // slice requests follow trd_start in four consecutive cycles
      if (started_edge[p] > 0 && edge_count - started_edge[p] <= 4) begin
        int slice;
        slice = edge_count - started_edge[p] - 1;
        if (!trf_rd_valid[p] || trf_rd_slice[2*p +: 2] != 2'(slice) || trf_rd_treg[3*p +: 3] != started_treg[p] || trf_rd_row[4*p +: 4] != started_row[p]) begin
          $error("partition %0d: request %0d wrong", p, slice);
          errors++;
        end
      end else if (trf_rd_valid[p] === 1'b1 || (rst_core_n && trf_rd_valid[p] !== 1'b0)) begin
        $error("partition %0d: request without a start", p);
        errors++;
      end
      if (trf_rd_valid[p] === 1'b1) begin
        logic [127:0] value;
        value = slice_value(p, trf_rd_treg[3*p +: 3], trf_rd_row[4*p +: 4], trf_rd_slice[2*p +: 2]);
        sampled_value[p].push_back(value);
        expected_value[p].push_back(value);
        expected_edge[p].push_back(edge_count + 3);
      end else begin
        sampled_value[p].push_back('x);
      end
      // forwarded slices
      if (trf_valid[p] === 1'b1) begin
        if (expected_value[p].size() == 0) begin
          $error("partition %0d: slice with no request", p);
          errors++;
        end else begin
          slices++;
          if (trf_data[128*p +: 128] !== expected_value[p][0] || edge_count != expected_edge[p][0]) begin
            $error("partition %0d: slice %h at edge %0d, expected %h at edge %0d", p, trf_data[128*p +: 128], edge_count,
                   expected_value[p][0], expected_edge[p][0]);
            errors++;
          end
          void'(expected_value[p].pop_front());
          void'(expected_edge[p].pop_front());
        end
      end else if (rst_core_n && trf_valid[p] !== 1'b0) begin
        $error("partition %0d: trf_valid unknown", p);
        errors++;
      end
      if (trd_start[p] && rst_core_n) begin
        started_edge[p] = edge_count;
        started_treg[p] = trd_treg[3*p +: 3];
        started_row[p] = trd_row[4*p +: 4];
      end
    end
  end

  // the TRF drives data between the edge after it samples a read and the next
  always @(posedge clk_core) begin
    #200;
    for (int p = 0; p < 8; p++) begin
      if (sampled_value[p].size() >= 2) begin
        trf_rd_data[128*p +: 128] = sampled_value[p].pop_front();
      end
      if (trf_rd_data[128*p +: 128] === 'x) begin
        trf_rd_data[128*p +: 128] = {4{$urandom}};
      end
    end
  end

  initial begin
    for (int p = 0; p < 8; p++) begin
      started_edge[p] = 0;
    end
    repeat (3) @(posedge clk_core);
    #100;
    rst_core_n = 1'b1;
    for (int cycle = 0; cycle < 4000; cycle++) begin
      @(posedge clk_core);
      #100;
      for (int p = 0; p < 8; p++) begin
        int since;
        since = edge_count + 1 - started_edge[p];
        trd_start[p] = (started_edge[p] == 0 || since >= 4) && $urandom_range(0, 3) == 0;
        if (since == 4 && $urandom_range(0, 1) == 0) begin
          trd_start[p] = 1'b1;
        end
        trd_treg[3*p +: 3] = 3'($urandom);
        trd_row[4*p +: 4] = 4'($urandom);
      end
    end
    trd_start = '0;
    repeat (10) @(posedge clk_core);
    for (int p = 0; p < 8; p++) begin
      if (expected_value[p].size() != 0) begin
        $error("partition %0d: %0d slices never forwarded", p, expected_value[p].size());
        errors++;
      end
    end
    $display("tb_trf_read: %0d slices", slices);
    if (errors == 0) begin
      $display("tb_trf_read: PASS");
    end else begin
      $error("tb_trf_read: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
