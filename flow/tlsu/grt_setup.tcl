source [file join [file dirname [info script]] fastroute.tcl]

# The return bus and the chain hops stay under dont_touch through the repairs.
# A repair buffer that split a return bit's net west of a partition left the
# rest of the net to cross that partition's own pin on the same track, and
# those crossings crowded each partition's west edge (top run 22).

# M2 kept clear of the partitions' rail ends
source [file join [file dirname [info script]] edge_strips.tcl]
