source [file join [file dirname [info script]] fastroute.tcl]

# The return bus stays under dont_touch through the repairs. A repair buffer
# that split a bit's net west of a partition left the rest of the net to cross
# that partition's own pin on the same track, and those crossings crowded
# each partition's west edge (top run 22). The chain's pin buffers are
# given to the repairs, which may size them.
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match wr_chain* [$inst getName]]} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "chain pin buffers given to the repairs: $released"
