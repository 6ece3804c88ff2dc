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
