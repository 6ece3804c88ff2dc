set block [ord::get_db_block]
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]

# Core and store-buffer pins sit over the north-west corner, beside the
# descriptor queue, address generator and store-order check. The clock root
# is over the middle column channel.
set regions [list \
  {l1d_*} left:* \
  {trf_*} right:* \
  {core_* sb_* rst_core_n} top:0-[expr {$middle - 8.0}] \
  {clk_core} top:[expr {$middle - 4.0}]-[expr {$middle + 4.0}] \
  {apb_* pclk scan_*} bottom:*]

set placed {}
foreach {patterns region} $regions {
  set ports [get_ports $patterns]
  set_io_pin_constraint -pin_names $ports -region $region
  foreach port $ports {
    dict set placed [get_full_name $port] $region
  }
}

set missing {}
foreach port [get_ports *] {
  if {![dict exists $placed [get_full_name $port]]} {
    lappend missing [get_full_name $port]
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 903 "ports with no edge: [lrange $missing 0 9]"
}
