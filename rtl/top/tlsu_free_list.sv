module tlsu_free_list #(
  parameter int Entries = 64
) (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       take,
  output logic       available,
  output logic [5:0] entry,
  input  logic       give,
  input  logic [5:0] given_entry
);

  localparam logic [63:0] AllFree = 64'((65'd1 << Entries) - 65'd1);

  logic [63:0] free;
  logic [63:0] free_next;
  logic [7:0]  group_any;
  logic [2:0]  group_first [8];
  logic [2:0]  group_last [8];
  logic [2:0]  group_pick;
  logic [2:0]  group_top;
  logic        several;
  logic [5:0]  lowest;
  logic [5:0]  highest;
  logic        taken;
  logic [5:0]  taken_entry;

  function automatic logic [2:0] last_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [2:0] first_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  // lowest and highest free entry, eight groups in parallel
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |free[8*g +: 8];
      group_first[g] = first_of_eight(free[8*g +: 8]);
      group_last[g] = last_of_eight(free[8*g +: 8]);
    end
  end

  assign group_pick = first_of_eight(group_any);
  assign group_top = last_of_eight(group_any);

  // the entry is picked from registers. the lowest and highest free entries
  // of the last cycle differ whenever two were free, so one of them is still
  // free after last cycle's take
  always_ff @(posedge clk_core) begin
    lowest <= {group_pick, group_first[group_pick]};
    highest <= {group_top, group_last[group_top]};
    taken_entry <= entry;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= take;
    end
  end

  assign entry = (taken && (taken_entry == lowest)) ? highest : lowest;

  // one entry at most is taken a cycle, so two free entries now leave one
  // for the next cycle. the flag is registered to keep the free list off the
  // check stage's path
  always_comb begin
    several = (group_any & (group_any - 8'd1)) != 8'd0;
    for (int g = 0; g < 8; g++) begin
      if ((free[8*g +: 8] & (free[8*g +: 8] - 8'd1)) != 8'd0) begin
        several = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      available <= 1'b0;
    end else begin
      available <= several;
    end
  end

  // update
  always_comb begin
    free_next = free;
    if (take) begin
      free_next[entry] = 1'b0;
    end
    if (give) begin
      free_next[given_entry] = 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      free <= AllFree;
    end else begin
      free <= free_next;
    end
  end

`ifndef SYNTHESIS
  take_needs_entry: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) take |-> free[entry]);
  give_only_used: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) give |-> !free[given_entry]);
`endif

endmodule
