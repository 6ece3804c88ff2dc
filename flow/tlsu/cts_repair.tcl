# partition clock branch
# Three buffers run down the middle column channel to the central channel,
# which every partition's clock pin faces, so that the partitions' own trees
# start ahead of the top's registers.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]
foreach iterm $::partition_clock_pins {
  $iterm connect $clock_net
}
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set north_bottom [$die yMax]
set south_top [$die yMin]
foreach iterm $::partition_clock_pins {
  set box [[$iterm getInst] getBBox]
  if {[[$iterm getInst] getOrient] eq "R0"} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } else {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
set central [ord::dbu_to_microns [expr {($north_bottom + $south_top) / 2}]]
set near_port [ord::dbu_to_microns [expr {[$core yMax] - 2000}]]
set loads [lmap iterm $::partition_clock_pins {get_pins [[$iterm getInst] getName]/clk_core}]
foreach y [list $central [expr {($central + $near_port) / 2}] $near_port] {
  set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -load_pins $loads \
    -location [list $middle $y] -buffer_name partition_clock -net_name partition_clock]
  set loads [get_pins [get_full_name $buffer]/A]
}

# timing against the built tree
# The port delays count from the mean clock arrival at the registers, so the
# constraints are read again once the tree stands.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency

# Setup is repaired first, then hold with the kit's HB delay cells, which the
# platform bars and which take about half as many cells as buffers for the
# 100 ps or so that the inputs need at the fast corner.
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -hold -max_buffer_percent 40
set_dont_use [get_lib_cells */HB*]
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

# partition clock pins, to compare with the register latency above
foreach pin [get_pins u_part*/clk_core] {
  report_arrival -scene slow $pin
}
