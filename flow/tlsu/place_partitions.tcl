source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tlsu_part"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 8} {
  utl::error FLW 901 "expected 8 tlsu_part instances, found [llength $partitions]"
}

set master [[lindex $partitions 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set geometry [tlsu_geometry $width $height]
puts "partition $width x $height um, column channel [dict get $geometry column_channel] um, central channel [dict get $geometry central_channel] um"

# index from the instance name (u_part0 to u_part7)
foreach inst $partitions {
  set name [$inst getName]
  if {![regexp {(\d+)\D*$} $name -> index] || ![dict exists [dict get $geometry origins] $index]} {
    utl::error FLW 902 "cannot tell the partition index of $name"
  }
  lassign [dict get [dict get $geometry origins] $index] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# channels between the partitions
# The top has no horizontal layer over a partition but for a few spare reserved
# M6 tracks, so a net between cells in two column channels, or a clock branch
# that joins them, runs round through a strip (top run 24). Soft blockages keep
# the placer's cells out of the column channels and the central channel, which
# hold the chain hops and the partitions' clock branch; repair and tree cells
# may still stand there.
set dbu [$block getDbUnitsPerMicron]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set origins [dict get $geometry origins]
set channels 0
foreach row {0 4} {
  lassign [dict get $origins $row] -> row_y
  for {set column 0} {$column < 3} {incr column} {
    set left [expr {[lindex [dict get $origins [expr {$row + $column}]] 0] + $width}]
    set right [lindex [dict get $origins [expr {$row + $column + 1}]] 0]
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($row_y * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round(($row_y + $height) * $dbu)}]]
    $blockage setSoft
    incr channels
  }
}
set south_top [expr {[lindex [dict get $origins 4] 1] + $height}]
set north_bottom [lindex [dict get $origins 0] 1]
set west_edge [lindex [dict get $origins 0] 0]
set east_edge [expr {[lindex [dict get $origins 3] 0] + $width}]
set blockage [odb::dbBlockage_create $block [expr {round($west_edge * $dbu)}] [expr {round($south_top * $dbu)}] \
  [expr {round($east_edge * $dbu)}] [expr {round($north_bottom * $dbu)}]]
$blockage setSoft
incr channels
puts "placement: soft blockages over $channels channels"
