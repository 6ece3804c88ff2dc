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
  logic [2:0]  group_pick;
  logic        several;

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

  // first free entry, eight groups in parallel
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |free[8*g +: 8];
      group_first[g] = first_of_eight(free[8*g +: 8]);
    end
  end

  assign group_pick = first_of_eight(group_any);
  assign entry = {group_pick, group_first[group_pick]};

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
  take_needs_entry: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) take |-> (free != 64'd0));
  give_only_used: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1) give |-> !free[given_entry]);
`endif

endmodule
