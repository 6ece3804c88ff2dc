module tlsu_desc_queue (
  input  logic        clk_core,
  // raw reset pin, read by assertions alone, so that no start state arms them before a reset
  input  logic        pin_rst_n,
  input  logic        rst_n,
  input  logic        port_rst_n,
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
  logic [Depth-1:0] entry_overlap;
  logic [1:0]       head_index;
  logic [1:0]       tail_index;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic             push;
  descriptor_t      incoming;
  logic             op_reserved;
  logic             esize_reserved;
  logic             rows_bad;
  logic             bytes_bad;
  logic             column_long;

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
  always_ff @(posedge clk_core) begin
    if (push) begin
      entry[tail_index] <= incoming;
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

  // pointers
  assign count_next = count + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_index <= 2'd0;
      tail_index <= 2'd0;
      count <= 3'd0;
    end else begin
      head_index <= head_index + {1'b0, pop};
      tail_index <= tail_index + {1'b0, push};
      count <= count_next;
    end
  end

  // ready
  always_ff @(posedge clk_core) begin
    if (!port_rst_n) begin
      core_desc_ready <= 1'b0;
    end else begin
      core_desc_ready <= port_open && enable && (count_next < 3'(Depth));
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
