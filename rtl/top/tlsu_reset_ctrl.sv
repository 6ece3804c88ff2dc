module tlsu_reset_ctrl (
  input  logic       clk_core,
  input  logic       rst_core_n,
  output logic       ctrl_rst_n,
  output logic       west_rst_n,
  output logic       east_rst_n,
  output logic       apb_rst_n,
  output logic [7:0] part_rst_n,
  output logic       port_rst_n,
  output logic       port_open
);

  localparam logic [5:0] ReleaseCount = 6'd47;
  localparam logic [5:0] OpenCount = 6'd50;

  logic       reset_sample_n;
  logic [5:0] hold_count;
  logic       release_now;
  logic       open_now;

  // input register
  always_ff @(posedge clk_core) begin
    reset_sample_n <= rst_core_n;
  end

  // stretch counter
  always_ff @(posedge clk_core) begin
    if (!reset_sample_n) begin
      hold_count <= 6'd0;
    end else if (hold_count != OpenCount) begin
      hold_count <= hold_count + 6'd1;
    end
  end

  assign release_now = reset_sample_n && (hold_count >= ReleaseCount);
  assign open_now = reset_sample_n && (hold_count >= OpenCount);

  // the copies have the same input on purpose. each drives one region of the
  // floorplan, so synthesis must keep them apart
  always_ff @(posedge clk_core) begin
    ctrl_rst_n <= release_now;
    west_rst_n <= release_now;
    east_rst_n <= release_now;
    apb_rst_n <= release_now;
    part_rst_n <= {8{release_now}};
  end

  // port_open falls at the edge that samples the pin low and stays low while
  // the partition copies drain. The port valids and readies are their
  // registers ANDed with it, so they are low from that edge until the ports
  // open, and the pin reaches this one register alone, beside it
  always_ff @(posedge clk_core) begin
    port_open <= rst_core_n && open_now;
  end

  // the input valids are cleared straight from the pin at the edge that
  // samples it low, two edges ahead of the rest of the logic, so that an input
  // that arrives in a core reset is ignored. port_open holds them while
  // reset_sample_n lags and until the ports open
  assign port_rst_n = rst_core_n && port_open;

endmodule
