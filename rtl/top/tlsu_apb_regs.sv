module tlsu_apb_regs #(
  parameter int ROB_ENTRIES = 64
) (
  input  logic        pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        ctrl_enable,
  input  logic        status_busy,
  input  logic        status_fault,
  input  logic        status_stray,
  input  logic [31:0] fault_info,
  input  logic [31:0] tiles_count,
  input  logic [31:0] lines_count
);

  localparam logic [11:0] CTRL_OFFSET = 12'h000;
  localparam logic [11:0] STATUS_OFFSET = 12'h004;
  localparam logic [11:0] FAULT_INFO_OFFSET = 12'h008;
  localparam logic [11:0] TILES_OFFSET = 12'h00C;
  localparam logic [11:0] LINES_OFFSET = 12'h010;
  localparam logic [11:0] CONFIG_OFFSET = 12'h014;
  localparam logic [11:0] SCRATCH_OFFSET = 12'h018;

  logic        presetn_delayed;
  logic        core_running;
  logic        core_in_reset;
  logic        core_answer;
  logic        setup;
  logic        finish;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_fault_info;
  logic        hit_tiles;
  logic        hit_lines;
  logic        hit_config;
  logic        hit_scratch;
  logic        core_register;
  logic        refused;
  logic        core_read;
  logic [1:0]  address_select;
  logic [31:0] local_data;
  logic        ctrl_write;
  logic        ctrl_value;
  logic [31:0] scratch;
  logic        ctrl_pending;
  logic        ctrl_due;
  logic        ctrl_send;
  logic        ctrl_toggle;
  logic        ready;
  logic        error;
  logic [31:0] read_data;
  logic        read_waiting;
  logic [1:0]  read_select;
  logic        handshake_idle;
  logic        request_start;
  logic        core_request;
  logic [1:0]  core_select;
  logic        apb_running;
  logic        request_seen;
  logic        core_ack;
  logic [31:0] core_selected;
  logic [31:0] core_data;
  logic        toggle_seen;
  logic        toggle_last;

  // reset crossings
  always_ff @(posedge pclk) begin
    presetn_delayed <= apb_presetn;
  end

  // this view is not reset by the APB reset, so that an access in the first
  // cycle after that reset sees the true state of the core side
  tlsu_sync u_core_reset (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_running)
  );

  assign core_in_reset = !core_running;

  tlsu_sync u_apb_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (presetn_delayed),
    .q     (apb_running)
  );

  // address decode
  assign setup = apb_psel && !apb_penable;
  assign finish = apb_psel && apb_penable && ready;
  assign hit_ctrl = apb_paddr == CTRL_OFFSET;
  assign hit_status = apb_paddr == STATUS_OFFSET;
  assign hit_fault_info = apb_paddr == FAULT_INFO_OFFSET;
  assign hit_tiles = apb_paddr == TILES_OFFSET;
  assign hit_lines = apb_paddr == LINES_OFFSET;
  assign hit_config = apb_paddr == CONFIG_OFFSET;
  assign hit_scratch = apb_paddr == SCRATCH_OFFSET;
  assign core_register = hit_status || hit_fault_info || hit_tiles || hit_lines;
  assign address_select = {hit_tiles || hit_lines, hit_fault_info || hit_lines};

  assign refused = !(hit_ctrl || core_register || hit_config || hit_scratch) || (core_register && core_in_reset) || (apb_pwrite && hit_ctrl && core_in_reset);
  assign core_read = !apb_pwrite && core_register && !core_in_reset;

  always_comb begin
    case (apb_paddr)
      CTRL_OFFSET: local_data = {31'd0, ctrl_value};
      CONFIG_OFFSET: local_data = {24'd0, 8'(ROB_ENTRIES)};
      SCRATCH_OFFSET: local_data = scratch;
      default: local_data = 32'd0;
    endcase
  end

  // pclk registers
  assign ctrl_write = setup && apb_pwrite && hit_ctrl && !core_in_reset;

  always_ff @(posedge pclk) begin
    if (!apb_presetn) begin
      ctrl_value <= 1'b0;
      scratch <= 32'd0;
    end else if (setup && apb_pwrite) begin
      if (ctrl_write) begin
        ctrl_value <= apb_pwdata[0];
      end
      if (hit_scratch) begin
        scratch <= apb_pwdata;
      end
    end
  end

  // CTRL copy to the core side
  assign ctrl_due = ctrl_write || ctrl_pending;
  assign ctrl_send = ctrl_due && presetn_delayed && !core_in_reset;

  always_ff @(posedge pclk) begin
    if (!apb_presetn) begin
      ctrl_pending <= 1'b1;
    end else begin
      ctrl_pending <= core_in_reset || (ctrl_due && !ctrl_send);
    end
  end

  // the toggle is cleared only in the second cycle of an APB reset, and sent
  // again one cycle after it, so that the core side never sees the toggle move
  // while its view of that reset is changing
  always_ff @(posedge pclk) begin
    if (!apb_presetn && !presetn_delayed) begin
      ctrl_toggle <= 1'b0;
    end else if (apb_presetn && ctrl_send) begin
      ctrl_toggle <= !ctrl_toggle;
    end
  end

  // APB response
  always_ff @(posedge pclk) begin
    if (!apb_presetn) begin
      ready <= 1'b0;
      error <= 1'b0;
      read_data <= 32'd0;
      read_waiting <= 1'b0;
      read_select <= 2'd0;
    end else if (setup) begin
      ready <= !core_read;
      error <= refused;
      read_data <= local_data;
      read_waiting <= core_read;
      read_select <= address_select;
    end else if (read_waiting && core_in_reset) begin
      ready <= 1'b1;
      error <= 1'b1;
      read_waiting <= 1'b0;
    end else if (read_waiting && core_request && core_answer) begin
      ready <= 1'b1;
      read_data <= core_data;
      read_waiting <= 1'b0;
    end else if (finish || !apb_psel) begin
      ready <= 1'b0;
      error <= 1'b0;
      read_waiting <= 1'b0;
    end
  end

  assign apb_prdata = read_data;
  assign apb_pready = ready;
  assign apb_pslverr = error;

  // read handshake, pclk side
  tlsu_sync #(
    .RESET_VALUE (1'b1)
  ) u_answer (
    .clk   (pclk),
    .rst_n (apb_presetn),
    .d     (core_ack),
    .q     (core_answer)
  );

  assign handshake_idle = !core_request && !core_answer;
  assign request_start = handshake_idle && ((setup && core_read) || read_waiting) && !core_in_reset;

  always_ff @(posedge pclk) begin
    if (!apb_presetn) begin
      core_request <= 1'b0;
    end else if (core_in_reset || (core_request && core_answer)) begin
      core_request <= 1'b0;
    end else if (request_start) begin
      core_request <= 1'b1;
    end
  end

  // no reset, because the core side may be reading it when the APB reset comes
  always_ff @(posedge pclk) begin
    if (request_start) begin
      core_select <= read_waiting ? read_select : address_select;
    end
  end

  // read handshake, core side
  tlsu_sync u_request (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (core_request),
    .q     (request_seen)
  );

  always_comb begin
    case (core_select)
      2'd0: core_selected = {29'd0, status_stray, status_fault, status_busy};
      2'd1: core_selected = fault_info;
      2'd2: core_selected = tiles_count;
      default: core_selected = lines_count;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= request_seen;
    end
  end

  always_ff @(posedge clk_core) begin
    if (request_seen && !core_ack) begin
      core_data <= core_selected;
    end
  end

  // CTRL copy, core side
  tlsu_sync u_toggle (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (ctrl_toggle),
    .q     (toggle_seen)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      toggle_last <= 1'b0;
      ctrl_enable <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
      if (toggle_seen != toggle_last && apb_running) begin
        ctrl_enable <= ctrl_value;
      end
    end
  end

endmodule
