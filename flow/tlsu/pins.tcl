set block [ord::get_db_block]
set die [$block getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]

# partition scan ports
# Chains 0 to 31 are placed on the south edge under their partition's own scan
# pins, two M5 tracks apart, so that a south partition's chain input is a short
# wire from its port in functional timing too. The top's own chain ports are
# moved to the chain ends when the chains are stitched.
set m5_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
set track_xs [$m5_grid getGridX]
set track_origin [lindex $track_xs 0]
set track_step [expr {[lindex $track_xs 1] - $track_origin}]
set south_taken {}
set partition_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction chain] || $chain >= 32} {
    continue
  }
  set part [$block findInst u_part[expr {$chain / 4}]]
  set pin [expr {$part eq "NULL" ? "NULL" : [$part findITerm "scan_$direction\[[expr {$chain % 4}]\]"]}]
  if {$pin eq "NULL"} {
    utl::error FLW 904 "no partition pin for [$bterm getName]"
  }
  set box [$pin getBBox]
  set target [expr {([$box xMin] + [$box xMax]) / 2}]
  set track [expr {round(double($target - $track_origin) / $track_step)}]
  for {set tries 0} {1} {incr tries} {
    set candidate [expr {$track_origin + ($track + ($tries % 2 ? -1 : 1) * (($tries + 1) / 2)) * $track_step}]
    set free 1
    foreach taken $south_taken {
      if {abs($taken - $candidate) < 2 * $track_step} {
        set free 0
        break
      }
    }
    if {$free} {
      break
    }
  }
  lappend south_taken $candidate
  place_pin -pin_name [$bterm getName] -layer M5 -location [list [ord::dbu_to_microns $candidate] 0.042] \
    -pin_size {0.024 0.084}
  lappend partition_ports [$bterm getName]
}
if {[llength $partition_ports] != 64} {
  utl::error FLW 905 "[llength $partition_ports] partition scan ports placed, 64 expected"
}

set other_scan {}
foreach port [get_ports scan_*] {
  if {[lsearch -exact $partition_ports [get_full_name $port]] < 0} {
    lappend other_scan [get_full_name $port]
  }
}
# Core and store-buffer pins sit over the north-west corner, beside the
# descriptor queue, address generator and store-order check. The clock root
# is over the middle column channel. rst_core_n sits in the middle of the west
# edge, nearest the input registers that it clears in the cycle that samples
# it, which lie along the west edge, in the control region and at the TRF read
# ports of the east strip; the port valids take it through port_open, a
# register beside the pin.
set west_middle [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set regions [list \
  {rst_core_n} left:[expr {$west_middle - 4.0}]-[expr {$west_middle + 4.0}] \
  {l1d_*} left:* \
  {trf_*} right:* \
  {core_* sb_*} top:0-[expr {$middle - 8.0}] \
  {clk_core} top:[expr {$middle - 4.0}]-[expr {$middle + 4.0}] \
  [concat apb_* pclk $other_scan] bottom:*]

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
  if {![dict exists $placed [get_full_name $port]] && [lsearch -exact $partition_ports [get_full_name $port]] < 0} {
    lappend missing [get_full_name $port]
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 903 "ports with no edge: [lrange $missing 0 9]"
}
