set edges {
  left   {l1d_*}
  right  {trf_*}
  top    {core_* sb_* rst_core_n}
  bottom {apb_* pclk scan_*}
}

set block [ord::get_db_block]
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]

set placed {}
dict for {edge patterns} $edges {
  set ports [get_ports $patterns]
  set_io_pin_constraint -pin_names $ports -region $edge:*
  foreach port $ports {
    dict set placed [get_full_name $port] $edge
  }
}

# clock root at the north edge, over the middle column channel
set_io_pin_constraint -pin_names [get_ports clk_core] \
  -region top:[expr {$middle - 4.0}]-[expr {$middle + 4.0}]
dict set placed clk_core top

set missing {}
foreach port [get_ports *] {
  if {![dict exists $placed [get_full_name $port]]} {
    lappend missing [get_full_name $port]
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 903 "ports with no edge: [lrange $missing 0 9]"
}
