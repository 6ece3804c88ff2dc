source [file join [file dirname [info script]] fastroute.tcl]

# bus nets given back to the repairs
# The global router counts each partition pin against the gcell edge that it
# straddles, so at the partitions' west edges it finds one track where the
# return bus and the chain need three. Some bus nets then leave their tracks,
# and the repairs on the global routes may buffer those.
# Their drivers are freed too, and may be moved, since a net can only be
# buffered where its driver may be changed.
set block [ord::get_db_block]
set released 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr released
  }
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
}
puts "bus nets given to the repairs: $released"
