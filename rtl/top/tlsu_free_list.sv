module tlsu_free_list #(
  parameter int Entries = 32
) (
  input  logic       clk_core,
  // raw reset pin, read by assertions alone, so that no start state arms them before a reset
  input  logic       pin_rst_n,
  input  logic       rst_n,
  input  logic       take,
  output logic       available,
  output logic [5:0] entry,
  input  logic       give,
  input  logic [5:0] given_entry
);

  // entries come in groups of eight
  localparam int Groups = Entries / 8;
  localparam int GroupBits = $clog2(Groups);
  localparam int IndexBits = GroupBits + 3;

  if (Entries != 8 * Groups || Groups < 2 || Groups > 8) begin : g_entries_check
    $error("Entries must be 16 to 64 in steps of eight");
  end

  logic [Entries-1:0]   free;
  logic [Entries-1:0]   free_next;
  logic [Groups-1:0]    group_any;
  logic [2:0]           group_first [Groups];
  logic [2:0]           group_last [Groups];
  logic [GroupBits-1:0] group_pick;
  logic [GroupBits-1:0] group_top;
  logic                 several;
  logic [IndexBits-1:0] lowest;
  logic [IndexBits-1:0] highest;
  logic [IndexBits-1:0] picked;
  logic                 taken;
  logic [IndexBits-1:0] taken_entry;
  logic [IndexBits-1:0] given;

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

  // lowest and highest free entry, the groups in parallel
  always_comb begin
    for (int g = 0; g < Groups; g++) begin
      group_any[g] = |free[8*g +: 8];
      group_first[g] = first_of_eight(free[8*g +: 8]);
      group_last[g] = last_of_eight(free[8*g +: 8]);
    end
  end

  assign group_pick = GroupBits'(first_of_eight(8'(group_any)));
  assign group_top = GroupBits'(last_of_eight(8'(group_any)));

  // the entry is picked from registers. the lowest and highest free entries
  // of the last cycle differ whenever two were free, so one of them is still
  // free after last cycle's take
  always_ff @(posedge clk_core) begin
    lowest <= {group_pick, group_first[group_pick]};
    highest <= {group_top, group_last[group_top]};
    taken_entry <= picked;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= take;
    end
  end

  assign picked = (taken && (taken_entry == lowest)) ? highest : lowest;
  assign entry = 6'(picked);

  // one entry at most is taken a cycle, so two free entries now leave one
  // for the next cycle, and so does one if it is not taken now. the flag is
  // registered to keep the free list off the check stage's path, which
  // reaches it only through the take of this cycle
  always_comb begin
    several = (group_any & (group_any - Groups'(1))) != '0;
    for (int g = 0; g < Groups; g++) begin
      if ((free[8*g +: 8] & (free[8*g +: 8] - 8'd1)) != 8'd0) begin
        several = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      available <= 1'b0;
    end else begin
      available <= several || ((group_any != '0) && !take);
    end
  end

  // update
  assign given = IndexBits'(given_entry);

  always_comb begin
    free_next = free;
    if (take) begin
      free_next[picked] = 1'b0;
    end
    if (give) begin
      free_next[given] = 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      free <= '1;
    end else begin
      free <= free_next;
    end
  end

`ifndef SYNTHESIS
  take_needs_entry: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) take |-> free[picked]);
  give_only_used: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1)
    give |-> ((32'(given_entry) < Entries) && !free[given]));
`endif

endmodule
