source [file join [file dirname [info script]] geometry.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Over the partitions M6 has only the reserved tracks, each a straight run that
# the router fills whole, so M6 keeps its full capacity there and loses the
# usual quarter in the strips and channels alone.
set adjustment 0.25
set_global_routing_layer_adjustment M2-M5 $adjustment
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 $adjustment

set master [[ord::get_db] findMaster tlsu_part]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set geometry [tlsu_geometry $width $height]
lassign [dict get $geometry die] -> -> die_x die_y
set south_y [lindex [dict get [dict get $geometry origins] 4] 1]
set north_y [lindex [dict get [dict get $geometry origins] 0] 1]
set south_top [expr {$south_y + $height}]
set north_top [expr {$north_y + $height}]

set regions [list \
  [list 0 0 $die_x $south_y] \
  [list 0 $south_top $die_x $north_y] \
  [list 0 $north_top $die_x $die_y]]
foreach {row_bottom row_top} [list $south_y $south_top $north_y $north_top] {
  set gap_start 0
  foreach column {0 1 2 3} {
    set x [lindex [dict get [dict get $geometry origins] $column] 0]
    lappend regions [list $gap_start $row_bottom $x $row_top]
    set gap_start [expr {$x + $width}]
  }
  lappend regions [list $gap_start $row_bottom $die_x $row_top]
}
foreach region $regions {
  set_global_routing_region_adjustment $region -layer M6 -adjustment $adjustment
}
