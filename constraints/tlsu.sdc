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

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# clk_core to pclk and back
# The two clocks are asynchronous and every crossing passes a two-flop synchronizer
# handshake. The bound of one core period keeps a request and the data it qualifies
# within one core cycle of each other.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# the same bound on the way back, for the acknowledge and the read data
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# hold has no meaning between asynchronous clocks, because the handshake holds the data
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
# nor from pclk to clk_core, for the same handshake
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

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

# port groups
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]

set apb_inputs [concat [get_ports apb_*] [get_ports {scan_in[40]}]]
set apb_outputs [concat [get_ports apb_*] [get_ports {scan_out[40]}]]
set apb_inputs [delete_from_list $apb_inputs [all_outputs]]
set apb_outputs [delete_from_list $apb_outputs [all_inputs]]
set core_inputs [delete_from_list [all_inputs] [concat [get_ports {clk_core pclk}] $apb_inputs]]
set core_outputs [delete_from_list [all_outputs] $apb_outputs]

if {$mode eq "shift"} {
    set_input_delay {*}$core_outside -max 4000 $core_inputs
    set_input_delay {*}$core_outside -min 0 $core_inputs
    set_output_delay {*}$core_outside -max 4000 $core_outputs
    set_output_delay {*}$core_outside -min 0 $core_outputs
} else {
    # l1d return
    set line_return [get_ports l1d_ret_*]
    set_input_delay {*}$core_outside -max 360 $line_return
    set_input_delay {*}$core_outside -min 0 $line_return

    # trf write
    set row_write [get_ports trf_wr_*]
    set_output_delay {*}$core_outside -max 360 $row_write
    set_output_delay {*}$core_outside -min 0 $row_write

    # core, store buffer, l1d request and store, trf read, reset and scan
    set other_inputs [delete_from_list $core_inputs $line_return]
    set_input_delay {*}$core_outside -max 450 $other_inputs
    set_input_delay {*}$core_outside -min 0 $other_inputs
    set other_outputs [delete_from_list $core_outputs $row_write]
    set_output_delay {*}$core_outside -max 400 $other_outputs
    set_output_delay {*}$core_outside -min 0 $other_outputs
}

# apb and the pclk chain
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
