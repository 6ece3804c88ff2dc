set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clk_core
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 909
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ocv
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The array macros have a typical view only, so their arcs carry twice the margin, and
# their setup checks are lengthened as much. An early check derate would shorten hold.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# scan_en is tied low in functional mode and high while chains shift
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set data_inputs [delete_from_list [all_inputs] [get_ports clk_core]]

if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 4000 $data_inputs
    set_input_delay {*}$outside -min 0 $data_inputs
    set_output_delay {*}$outside -max 4000 [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
} else {
    # Every port faces a register of the top across up to 270 um of wire, which takes
    # 300 ps of the cycle.
    set chain_inputs [get_ports wr_in_*]
    set other_inputs [delete_from_list $data_inputs $chain_inputs]
    set_input_delay {*}$outside -max 300 $other_inputs
    set_input_delay {*}$outside -min 0 $other_inputs

    # The row-write chain crosses the four partitions of a lane within one cycle. These
    # delays leave 250 ps from the own write register to wr_* and 150 ps from wr_in_*.
    set_input_delay {*}$outside -max 100 $chain_inputs
    set_input_delay {*}$outside -min 0 $chain_inputs

    set row_write [get_ports {wr_valid wr_treg* wr_col wr_index* wr_esize* wr_count* wr_data*}]
    set_output_delay {*}$outside -max 629 $row_write
    set_output_delay {*}$outside -min 0 $row_write

    set other_outputs [delete_from_list [all_outputs] $row_write]
    set_output_delay {*}$outside -max 300 $other_outputs
    set_output_delay {*}$outside -min 0 $other_outputs
}
