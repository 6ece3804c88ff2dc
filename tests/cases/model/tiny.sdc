create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_input_delay -clock clk_core -max 300 [get_ports d]
set_input_delay -clock clk_core -min 0 [get_ports d]
set_output_delay -clock clk_core -max 300 [get_ports q]
set_output_delay -clock clk_core -min 0 [get_ports q]
