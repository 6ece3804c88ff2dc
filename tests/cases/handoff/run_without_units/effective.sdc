create_clock -name clk_core -period 0.909 [get_ports clk_core]
set_input_delay 0.45 -clock clk_core [get_ports clk_core]
