module tlsu_desc_queue (
  input  logic        clk_core,
  // raw reset pin, read by assertions alone, so that no start state arms them before a reset
  input  logic        pin_rst_n,
  input  logic        rst_n,
  input  logic        port_open,
  input  logic        enable,
  input  logic        core_desc_valid,
  output logic        core_desc_ready,
  input  logic [1:0]  core_desc_op,
  input  logic [47:0] core_desc_base,
  input  logic [31:0] core_desc_stride,
  input  logic [4:0]  core_desc_rows,
  input  logic [6:0]  core_desc_bytes,
  input  logic [1:0]  core_desc_esize,
  input  logic [2:0]  core_desc_treg,
  input  logic [5:0]  core_desc_tag,
  input  logic [15:0] snoop_valid,
  input  logic        recapture,
  input  logic        pop,
  output logic        head_valid,
  output logic        head_error,
  output logic [1:0]  head_op,
  output logic [47:0] head_base,
  output logic [31:0] head_stride,
  output logic [4:0]  head_rows,
  output logic [6:0]  head_bytes,
  output logic [1:0]  head_esize,
  output logic [2:0]  head_treg,
  output logic [5:0]  head_tag,
  output logic [15:0] head_set,
  output logic        head_overlap,
  output logic        head_ranged,
  output logic [41:0] head_first,
  output logic [41:0] head_last,
  output logic        head_wraps,
  // ranges of the entry at the head and of the one after it, which the start
  // rules compare a cycle ahead
  output logic [41:0] stay_first,
  output logic [41:0] stay_last,
  output logic [41:0] after_first,
  output logic [41:0] after_last,
  output logic        busy
);

  localparam int Depth = 4;

  typedef struct packed {
    logic        error;
    logic [1:0]  op;
    logic [47:0] base;
    logic [31:0] stride;
    logic [4:0]  rows;
    logic [6:0]  bytes;
    logic [1:0]  esize;
    logic [2:0]  treg;
    logic [5:0]  tag;
  } descriptor_t;

  descriptor_t      entry [Depth];
  logic [15:0]      entry_set [Depth];
  logic [15:0]      set_kept [Depth];
  logic [Depth-1:0] entry_fresh;
  logic [Depth-1:0] entry_held;
  logic [Depth-1:0] entry_overlap;
  logic [Depth-1:0] entry_ranged;
  logic [Depth-1:0] entry_wraps;
  logic [41:0]      entry_first [Depth];
  logic [41:0]      entry_last [Depth];
  logic [1:0]       head_index;
  logic [1:0]       tail_index;
  logic [2:0]       count;
  logic [2:0]       count_push;
  logic [2:0]       count_stay;
  logic             ready_kept;
  logic             push;
  descriptor_t      incoming;
  logic             op_reserved;
  logic             esize_reserved;
  logic             rows_bad;
  logic             bytes_bad;
  logic             column_long;

  // the port shows the ready only while the ports are open, which port_open
  // marks from the edge that samples the core reset low
  assign core_desc_ready = ready_kept && port_open;
  assign push = core_desc_valid && core_desc_ready;

  // rule checks
  assign op_reserved = core_desc_op == 2'd3;
  assign esize_reserved = core_desc_esize == 2'd3;
  assign rows_bad = (core_desc_rows == 5'd0) || (core_desc_rows > 5'd16);
  assign bytes_bad = (core_desc_bytes == 7'd0) || (core_desc_bytes > 7'd64);
  assign column_long = (core_desc_op == 2'd2) && ({1'b0, core_desc_bytes} > (8'd16 << core_desc_esize));

  assign incoming.error = op_reserved || esize_reserved || rows_bad || bytes_bad || column_long;
  assign incoming.op = core_desc_op;
  assign incoming.base = core_desc_base;
  assign incoming.stride = core_desc_stride;
  assign incoming.rows = core_desc_rows;
  assign incoming.bytes = core_desc_bytes;
  assign incoming.esize = core_desc_esize;
  assign incoming.treg = core_desc_treg;
  assign incoming.tag = core_desc_tag;

  // entries
  // the tail entry takes the port's descriptor in every cycle in which it is
  // free, so that its write enable comes from registers alone; the push marks
  // it held, and a held entry is written no more. with room in the queue the
  // tail entry is free
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < Depth; i++) begin
      if (tail_index == 2'(i) && !entry_held[i]) begin
        entry[i] <= incoming;
      end
    end
  end

  // snoop sets
  // an entry written last cycle takes the registered sb_valid, which holds
  // the value of its acceptance cycle
  always_comb begin
    for (int i = 0; i < Depth; i++) begin
      if (entry_fresh[i] || recapture) begin
        set_kept[i] = snoop_valid;
      end else begin
        set_kept[i] = entry_set[i] & snoop_valid;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < Depth; i++) begin
      if (!rst_n) begin
        entry_set[i] <= 16'd0;
        entry_fresh[i] <= 1'b0;
      end else begin
        entry_set[i] <= set_kept[i];
        entry_fresh[i] <= push && (tail_index == 2'(i));
      end
    end
  end

  // overlapping rows
  // a store whose rows overlap (abs(stride) < bytes) issues one row at a
  // time. the flag is formed in the cycle after the write, which is before
  // the descriptor can start, and keeps the compare off the start path
  // bytes is below 128, so a stride can only overlap when its upper bits are
  // all equal. a negative stride -128 + u overlaps when u + bytes > 128
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < Depth; i++) begin
      logic [31:0] stride;
      logic [7:0]  reach;
      stride = entry[i].stride;
      reach = {1'b0, stride[6:0]} + {1'b0, entry[i].bytes};
      if (entry_fresh[i]) begin
        entry_overlap[i] <= ((stride[31:7] == 25'd0) && (stride[6:0] < entry[i].bytes))
                         || ((&stride[31:7]) && (reach > 8'd128));
      end
    end
  end

  // line range
  // the lines from the lowest row to the end of the highest, formed in two
  // steps after the write. a range may wrap past either end of the address
  // space, and then ends on a line below its first
  logic        span_valid;
  logic [1:0]  span_index;
  logic [1:0]  range_index;
  logic [35:0] span;
  logic [36:0] low_offset;
  logic [36:0] high_offset;
  // only the line bits and the wrap are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [49:0] low_address;
  logic [49:0] high_address;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        range_wraps;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
    end else begin
      span_valid <= push;
    end
  end

  always_ff @(posedge clk_core) begin
    if (push) begin
      span_index <= tail_index;
    end
  end

  assign span = $signed(entry[span_index].stride) * $signed({1'b0, entry[span_index].rows[3:0] - 4'd1});

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      range_index <= 2'd0;
    end else if (span_valid) begin
      range_index <= span_index;
    end
  end

  always_ff @(posedge clk_core) begin
    if (span_valid) begin
      if (entry[span_index].stride[31]) begin
        low_offset <= {span[35], span};
        high_offset <= 37'(entry[span_index].bytes) - 37'd1;
      end else begin
        low_offset <= 37'd0;
        high_offset <= {1'b0, span} + 37'(entry[span_index].bytes) - 37'd1;
      end
    end
  end

  assign low_address = {2'b00, entry[range_index].base} + {{13{low_offset[36]}}, low_offset};
  assign high_address = {2'b00, entry[range_index].base} + {{13{high_offset[36]}}, high_offset};
  assign range_wraps = low_address[49] || high_address[48];

  logic range_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
    end else begin
      range_valid <= span_valid;
    end
  end

  // an error descriptor leaves before its range is formed, so a range marks
  // only an entry still held, and the next descriptor never takes it
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < Depth; i++) begin
      if (!rst_n) begin
        entry_held[i] <= 1'b0;
      end else if (push && (tail_index == 2'(i))) begin
        entry_held[i] <= 1'b1;
      end else if (pop && (head_index == 2'(i))) begin
        entry_held[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < Depth; i++) begin
      if (!rst_n) begin
        entry_ranged[i] <= 1'b0;
      end else if ((push && (tail_index == 2'(i))) || (pop && (head_index == 2'(i)))) begin
        entry_ranged[i] <= 1'b0;
      end else if (range_valid && (range_index == 2'(i)) && entry_held[i]) begin
        entry_ranged[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < Depth; i++) begin
      if (range_valid && (range_index == 2'(i))) begin
        entry_first[i] <= low_address[47:6];
        entry_last[i] <= high_address[47:6];
        entry_wraps[i] <= range_wraps;
      end
    end
  end

  // head range, a register, so that the start rules compare registers alone
  logic [1:0] head_next;

  assign head_next = head_index + {1'b0, pop};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_ranged <= 1'b0;
    end else begin
      head_ranged <= entry_ranged[head_next];
    end
  end

  always_ff @(posedge clk_core) begin
    head_first <= entry_first[head_next];
    head_last <= entry_last[head_next];
    head_wraps <= entry_wraps[head_next];
  end

  // the head range registers take one of these at each edge, as the pop selects
  assign stay_first = entry_first[head_index];
  assign stay_last = entry_last[head_index];
  assign after_first = entry_first[head_index + 2'd1];
  assign after_last = entry_last[head_index + 2'd1];

  // pointers
  // the count is formed for both values of push from registers, and push,
  // which comes late from the port, selects one
  assign count_push = count + 3'd1 - {2'd0, pop};
  assign count_stay = count - {2'd0, pop};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_index <= 2'd0;
      tail_index <= 2'd0;
      count <= 3'd0;
    end else begin
      head_index <= head_index + {1'b0, pop};
      tail_index <= tail_index + {1'b0, push};
      count <= push ? count_push : count_stay;
    end
  end

  // ready
  always_ff @(posedge clk_core) begin
    if (!port_open) begin
      ready_kept <= 1'b0;
    end else begin
      ready_kept <= enable && (push ? (count_push < 3'(Depth)) : (count_stay < 3'(Depth)));
    end
  end

  // head
  assign head_valid = count != 3'd0;
  assign head_error = entry[head_index].error;
  assign head_op = entry[head_index].op;
  assign head_base = entry[head_index].base;
  assign head_stride = entry[head_index].stride;
  assign head_rows = entry[head_index].rows;
  assign head_bytes = entry[head_index].bytes;
  assign head_esize = entry[head_index].esize;
  assign head_treg = entry[head_index].treg;
  assign head_tag = entry[head_index].tag;
  assign head_set = set_kept[head_index];
  assign head_overlap = entry_overlap[head_index];
  assign busy = head_valid;

`ifndef SYNTHESIS
  pop_needs_entry: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) pop |-> head_valid);
  push_needs_room: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1) push |-> (count != 3'(Depth)));
`endif

endmodule
