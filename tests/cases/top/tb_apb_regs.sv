`timescale 1ps/1ps

module tb_apb_regs;

  localparam int CORE_HALF = 455;
  localparam int PCLK_HALF = 5003;
  localparam int LIMIT = 40;
  localparam int STRETCH = 48;

  logic        pclk = 1'b0;
  logic        clk_core = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        rst_core_n = 1'b0;
  logic        ctrl_enable;
  logic        status_busy = 1'b1;
  logic        status_fault = 1'b0;
  logic        status_stray = 1'b1;
  logic [31:0] fault_info = 32'h8000_1a2b;
  logic [31:0] tiles_count = 32'h0000_1234;
  logic [31:0] lines_count = 32'h0055_6677;

  int          errors = 0;
  int          accesses = 0;
  int          refusals = 0;
  int          slowest = 0;

  tlsu_apb_regs dut (.*);

  // clocks with a drifting phase
  initial begin
    #($urandom_range(0, 9000));
    forever #PCLK_HALF pclk = !pclk;
  end

  initial begin
    #($urandom_range(0, 900));
    forever #CORE_HALF clk_core = !clk_core;
  end

  // stretched core reset as the reset block gives it
  logic core_reset_request = 1'b1;
  int   stretch_count = STRETCH;
  time  core_reset_seen_at = 0;
  logic core_reset_previous = 1'b0;

  always @(posedge clk_core) begin
    if (core_reset_request) begin
      stretch_count <= STRETCH;
      rst_core_n <= 1'b0;
    end else if (stretch_count > 1) begin
      stretch_count <= stretch_count - 1;
    end else begin
      stretch_count <= 0;
      rst_core_n <= 1'b1;
    end
  end

  always @(posedge clk_core) begin
    core_reset_previous <= !rst_core_n;
    if (!rst_core_n) begin
      core_reset_seen_at = $time;
    end
    if (core_reset_previous && ctrl_enable !== 1'b0) begin
      $error("ctrl_enable is %b during a core reset", ctrl_enable);
      errors++;
    end
  end

  task automatic pulse_core_reset(input int delay, input int length);
    #(delay);
    core_reset_request = 1'b1;
    repeat (length) @(posedge clk_core);
    #100;
    core_reset_request = 1'b0;
  endtask

  // expected state
  logic        ctrl_model = 1'b0;
  logic [31:0] scratch_model = 32'd0;

  function automatic logic [31:0] core_value(input logic [11:0] address);
    case (address)
      12'h004: return {29'd0, status_stray, status_fault, status_busy};
      12'h008: return fault_info;
      12'h00C: return tiles_count;
      default: return lines_count;
    endcase
  endfunction

  function automatic logic is_core_register(input logic [11:0] address);
    return address == 12'h004 || address == 12'h008 || address == 12'h00C || address == 12'h010;
  endfunction

  function automatic logic is_mapped(input logic [11:0] address);
    return address <= 12'h018 && address[1:0] == 2'b00;
  endfunction

  // one transfer, started just after a pclk edge; it returns after the edge
  // that completes it, or after abort_after access cycles with the APB reset
  // held for reset_cycles
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          input int abort_after, input int reset_cycles, output logic [31:0] rdata,
                          output logic error, output int cycles, output logic aborted);
    time started;
    #100;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    started = $time;
    #100;
    apb_penable = 1'b1;
    cycles = 0;
    aborted = 1'b0;
    rdata = 32'd0;
    error = 1'b0;
    while (1) begin
      @(posedge pclk);
      cycles++;
      if (apb_pready) begin
        break;
      end
      if (abort_after != 0 && cycles == abort_after) begin
        aborted = 1'b1;
        break;
      end
      if (cycles == LIMIT) begin
        $error("transfer at %h hangs", address);
        errors++;
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    #100;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (aborted) begin
      apb_presetn = 1'b0;
      ctrl_model = 1'b0;
      scratch_model = 32'd0;
      repeat (reset_cycles) @(posedge pclk);
      #100;
      apb_presetn = 1'b1;
      return;
    end
    check(write, address, wdata, rdata, error, cycles, started);
  endtask

  task automatic check(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                       input logic [31:0] rdata, input logic error, input int cycles, input time started);
    logic core_reset_near;
    core_reset_near = !rst_core_n || core_reset_seen_at + 4 * PCLK_HALF * 2 >= started;
    accesses++;
    if (error) begin
      refusals++;
    end
    if (!is_mapped(address)) begin
      if (!error || cycles != 1) begin
        $error("unmapped %h: error %b after %0d cycles", address, error, cycles);
        errors++;
      end
    end else if (is_core_register(address)) begin
      if (error && !core_reset_near) begin
        $error("core register %h refused with no core reset", address);
        errors++;
      end
      if (error && cycles > 1 && !(core_reset_seen_at >= started)) begin
        $error("core register %h refused after %0d cycles", address, cycles);
        errors++;
      end
      if (!error && !write && rdata !== core_value(address)) begin
        $error("core register %h read %h, expected %h", address, rdata, core_value(address));
        errors++;
      end
      if (!error && write && cycles != 1) begin
        $error("write to read-only %h took %0d cycles", address, cycles);
        errors++;
      end
      if (cycles > 8) begin
        $error("core register %h took %0d cycles", address, cycles);
        errors++;
      end
      if (cycles > slowest) begin
        slowest = cycles;
      end
    end else begin
      if (cycles != 1) begin
        $error("pclk register %h took %0d cycles", address, cycles);
        errors++;
      end
      if (address == 12'h000 && write) begin
        if (error && !core_reset_near) begin
          $error("CTRL write refused with no core reset");
          errors++;
        end
        if (!error) begin
          ctrl_model = wdata[0];
        end
      end else if (error) begin
        $error("pclk register %h refused", address);
        errors++;
      end
      if (address == 12'h018 && write) begin
        scratch_model = wdata;
      end
      if (!write) begin
        case (address)
          12'h000: if (rdata !== {31'd0, ctrl_model}) begin
            $error("CTRL read %h, expected %0d", rdata, ctrl_model);
            errors++;
          end
          12'h014: if (rdata !== 32'd64) begin
            $error("CONFIG read %h", rdata);
            errors++;
          end
          default: if (rdata !== scratch_model) begin
            $error("SCRATCH read %h, expected %h", rdata, scratch_model);
            errors++;
          end
        endcase
      end
    end
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    int          cycles;
    logic        aborted;
    transfer(write, address, wdata, 0, 0, rdata, error, cycles, aborted);
  endtask

  task automatic expect_response(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                 input logic error_expected, input string label);
    logic [31:0] rdata;
    logic        error;
    int          cycles;
    logic        aborted;
    transfer(write, address, wdata, 0, 0, rdata, error, cycles, aborted);
    if (error !== error_expected) begin
      $error("%s: PSLVERR %b", label, error);
      errors++;
    end
  endtask

  task automatic settle();
    repeat (12) @(posedge pclk);
    if (ctrl_enable !== ctrl_model) begin
      $error("ctrl_enable %b, CTRL %b", ctrl_enable, ctrl_model);
      errors++;
    end
  endtask

  task automatic read_all();
    access(1'b0, 12'h000, 0);
    access(1'b0, 12'h004, 0);
    access(1'b0, 12'h008, 0);
    access(1'b0, 12'h00C, 0);
    access(1'b0, 12'h010, 0);
    access(1'b0, 12'h014, 0);
    access(1'b0, 12'h018, 0);
  endtask

  // the core copy must hold through an APB reset, from the first edge that
  // samples it, and only a core reset may clear it then
  logic apb_reset_held = 1'b0;
  logic apb_reset_copy;

  always @(posedge pclk) begin
    if (!apb_presetn && !apb_reset_held) begin
      apb_reset_copy <= ctrl_enable;
    end
    apb_reset_held <= !apb_presetn;
  end

  always @(posedge clk_core) begin
    if (apb_reset_held && !rst_core_n) begin
      apb_reset_copy <= 1'b0;
    end else if (apb_reset_held && !core_reset_previous && ctrl_enable !== apb_reset_copy) begin
      $error("ctrl_enable changed during an APB reset");
      errors++;
    end
  end

  // with ENABLE set, the copy is back within 8 pclk periods of a core reset
  logic core_reset_ending = 1'b0;
  int   periods_since_core_reset = 0;
  int   slowest_resend = 0;

  always @(posedge clk_core) begin
    if (core_reset_previous && rst_core_n) begin
      core_reset_ending <= 1'b1;
      periods_since_core_reset <= 0;
    end else if (!rst_core_n || !apb_reset_held && !apb_presetn) begin
      core_reset_ending <= 1'b0;
    end else if (core_reset_ending && ctrl_enable) begin
      core_reset_ending <= 1'b0;
    end
  end

  always @(posedge pclk) begin
    if (core_reset_ending && ctrl_model && apb_presetn && apb_reset_held == 1'b0) begin
      periods_since_core_reset++;
      if (periods_since_core_reset > slowest_resend) begin
        slowest_resend = periods_since_core_reset;
      end
      if (periods_since_core_reset > 8) begin
        $error("ENABLE not back %0d pclk periods after a core reset", periods_since_core_reset);
        errors++;
      end
    end
  end

  // how often the awkward cases came up
  int waiting_hit_by_core_reset = 0;
  int core_reset_on_request = 0;
  int handshake_hit_by_apb_reset = 0;

  always @(posedge pclk) begin
    if (apb_presetn && dut.read_waiting && dut.core_in_reset) begin
      waiting_hit_by_core_reset++;
    end
    if (!apb_presetn && (dut.core_request || dut.core_answer)) begin
      handshake_hit_by_apb_reset++;
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n && dut.core_request) begin
      core_reset_on_request++;
    end
  end

  logic [31:0] rdata;
  logic        error;
  int          cycles;
  logic        aborted;

  initial begin
    // both resets at power-up, APB released first
    repeat (6) @(posedge pclk);
    #100;
    apb_presetn = 1'b1;
    @(posedge pclk);
    expect_response(1'b0, 12'h008, 0, 1'b1, "read during power-up core reset");
    expect_response(1'b0, 12'h014, 0, 1'b0, "CONFIG during core reset");
    core_reset_request = 1'b0;
    wait (dut.core_running);
    @(posedge pclk);
    read_all();

    // ordinary use
    access(1'b1, 12'h018, 32'hcafe_f00d);
    access(1'b1, 12'h000, 32'h1);
    settle();
    read_all();
    expect_response(1'b0, 12'h01C, 0, 1'b1, "unmapped read");
    expect_response(1'b1, 12'h002, 0, 1'b1, "unaligned write");
    expect_response(1'b1, 12'h00C, 32'hffff_ffff, 1'b0, "write to TILES");
    expect_response(1'b1, 12'h014, 32'hffff_ffff, 1'b0, "write to CONFIG");
    read_all();

    // core reset alone
    fork
      pulse_core_reset(0, 200);
    join_none
    wait (!dut.core_running);
    @(posedge pclk);
    expect_response(1'b0, 12'h004, 0, 1'b1, "STATUS during core reset");
    expect_response(1'b1, 12'h010, 0, 1'b1, "write to LINES during core reset");
    expect_response(1'b1, 12'h000, 32'h0, 1'b1, "CTRL write during core reset");
    expect_response(1'b0, 12'h000, 0, 1'b0, "CTRL read during core reset");
    access(1'b1, 12'h018, 32'h1357_9bdf);
    access(1'b0, 12'h018, 0);
    tiles_count = 32'h0000_0000;
    wait (dut.core_running);
    @(posedge pclk);
    expect_response(1'b0, 12'h00C, 0, 1'b0, "first cycle after core reset");
    settle();

    // core reset arriving at every point of a read
    for (int offset = 0; offset < 60000; offset += 700) begin
      fork
        pulse_core_reset(offset, 1);
      join_none
      access(1'b0, 12'h008, 0);
      wait (dut.core_running && rst_core_n);
      @(posedge pclk);
      access(1'b0, 12'h010, 0);
      settle();
    end

    // APB reset alone, with ENABLE set
    access(1'b1, 12'h000, 32'h1);
    settle();
    #100;
    apb_presetn = 1'b0;
    ctrl_model = 1'b0;
    scratch_model = 32'd0;
    repeat (5) @(posedge pclk);
    if (ctrl_enable !== 1'b1) begin
      $error("core copy lost during the APB reset");
      errors++;
    end
    #100;
    apb_presetn = 1'b1;
    expect_response(1'b0, 12'h004, 0, 1'b0, "first cycle after APB reset");
    settle();
    read_all();

    // a CTRL write in the first cycle after an APB reset
    #100;
    apb_presetn = 1'b0;
    @(posedge pclk);
    #100;
    apb_presetn = 1'b1;
    access(1'b1, 12'h000, 32'h1);
    settle();

    // APB reset at every point of a read, then an access in its first cycle
    for (int offset = 1; offset <= 6; offset++) begin
      for (int length = 1; length <= 3; length++) begin
        transfer(1'b0, 12'h00C, 0, offset, length, rdata, error, cycles, aborted);
        access(1'b0, 12'h004, 0);
        access(1'b0, 12'h008, 0);
        access(1'b1, 12'h000, 32'h1);
        settle();
      end
    end

    // random interleaving of both resets and accesses
    for (int step = 0; step < 3000; step++) begin
      int choice;
      logic [11:0] address;
      choice = $urandom_range(0, 99);
      address = 12'($urandom_range(0, 8) * 4);
      if ($urandom_range(0, 9) == 0) begin
        address = 12'($urandom_range(0, 31));
      end
      if (choice < 4 && rst_core_n && !core_reset_request) begin
        fork
          pulse_core_reset($urandom_range(0, 40000), $urandom_range(1, 150));
        join_none
      end
      if (choice >= 4 && choice < 7) begin
        transfer(1'b0, 12'h010, 0, $urandom_range(1, 5), $urandom_range(1, 3), rdata, error, cycles, aborted);
      end else if (choice >= 7 && choice < 9) begin
        #($urandom_range(100, 9000));
        apb_presetn = 1'b0;
        ctrl_model = 1'b0;
        scratch_model = 32'd0;
        repeat ($urandom_range(1, 4)) @(posedge pclk);
        #100;
        apb_presetn = 1'b1;
      end else if (choice >= 9 && choice < 11 && rst_core_n && !core_reset_request) begin
        status_busy = 1'($urandom);
        status_fault = 1'($urandom);
        status_stray = 1'($urandom);
        fault_info = $urandom;
        tiles_count = $urandom;
        lines_count = $urandom;
      end else begin
        transfer(1'($urandom), address, $urandom, 0, 0, rdata, error, cycles, aborted);
      end
      if (step % 100 == 99) begin
        wait (rst_core_n && !core_reset_request && dut.core_running);
        repeat (20) @(posedge pclk);
        settle();
        read_all();
      end
    end

    $display("tb_apb_regs: %0d accesses, %0d refused, slowest core read %0d cycles", accesses, refusals, slowest);
    $display("tb_apb_regs: ENABLE back at most %0d pclk periods after a core reset", slowest_resend);
    $display("tb_apb_regs: core reset on a waiting read %0d, on a raised request %0d, APB reset on the handshake %0d",
             waiting_hit_by_core_reset, core_reset_on_request, handshake_hit_by_apb_reset);
    if (waiting_hit_by_core_reset == 0 || core_reset_on_request == 0 || handshake_hit_by_apb_reset == 0) begin
      $error("a reset case was never reached");
      errors++;
    end
    if (errors == 0) begin
      $display("tb_apb_regs: PASS");
    end else begin
      $error("tb_apb_regs: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
