module tlsu_order_check (
  input  logic         clk_core,
  // raw reset pin, read by assertions alone, so that no start state arms them before a reset
  input  logic         pin_rst_n,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic [15:0]  sb_valid,
  input  logic [671:0] sb_line,
  output logic [15:0]  snoop_valid,
  input  logic         set_load,
  input  logic [3:0]   set_load_tile,
  input  logic [15:0]  set_load_value,
  input  logic         recapture,
  input  logic [15:0]  recapture_tiles,
  input  logic [83:0]  check_line,
  input  logic [7:0]   check_tile,
  output logic [31:0]  check_hit
);

  logic [41:0] snoop_line [16];
  logic [15:0] tile_set [16];
  logic [15:0] lane_set [2];

  // snoop input registers
  always_ff @(posedge clk_core) begin
    if (!port_rst_n) begin
      snoop_valid <= 16'd0;
    end else begin
      snoop_valid <= sb_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 16; i++) begin
      snoop_line[i] <= sb_line[42*i +: 42];
    end
  end

  // tile sets
  // sets only shrink between a load and a recapture, so a line found clear
  // stays clear until it is issued
  always_ff @(posedge clk_core) begin
    for (int t = 0; t < 16; t++) begin
      if (!rst_n) begin
        tile_set[t] <= 16'd0;
      end else if (set_load && (set_load_tile == 4'(t))) begin
        tile_set[t] <= set_load_value;
      end else if (recapture && recapture_tiles[t]) begin
        tile_set[t] <= snoop_valid;
      end else begin
        tile_set[t] <= tile_set[t] & snoop_valid;
      end
    end
  end

  // line compare
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_set[lane] = tile_set[check_tile[4*lane +: 4]] & snoop_valid;
      for (int i = 0; i < 16; i++) begin
        check_hit[16*lane + i] = lane_set[lane][i] && (check_line[42*lane +: 42] == snoop_line[i]);
      end
    end
  end

`ifndef SYNTHESIS
  one_set_write: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1)
    !(set_load && recapture && recapture_tiles[set_load_tile]));
`endif

endmodule
