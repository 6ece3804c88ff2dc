# M2 obstruction strips outside each partition's east and west edges, made
# before global routing, so that the router keeps the top's M2 clear of the
# partitions' rail ends.
#
# The partition's abstract covers its M2 with one obstruction that ends at the
# partition's edge, so the router keeps the layer's 18 nm spacing from that
# edge and its 20 nm corner spacing from the obstruction's four corners only.
# The partition's M2 rails end at its east and west edges, each end with two
# convex corners that the abstract does not show, and the deck's M2
# corner-to-corner rule (M2.S.6, the CORNERSPACING of the technology's M2)
# asks 20 nm from each: a wire or via enclosure on M2 18 to 20 nm from the edge
# beside a rail end breaks it. With a strip EDGE_STRIP_WIDTH (um) wide outside
# the edge, reaching the corner spacing beyond the north and south edges, the
# router keeps its M2 at least that width plus the layer's spacing from the
# edge. The strips are routing obstructions of the top's block: the router and
# its repairs keep to them, and they write no shape to the layout.
#
# EDGE_PARTITION names the partition's master. The routed repair sources the
# global router's setup again, so a strip that the block has already is kept
# and not made twice.

# the global router's stage sources this inside a procedure: names are global
set ::edge_block [ord::get_db_block]
set ::edge_m2 [[ord::get_db_tech] findLayer M2]
set ::edge_dbu [$::edge_block getDbUnitsPerMicron]
set ::edge_strip [expr {round($::env(EDGE_STRIP_WIDTH) * $::edge_dbu)}]
if {$::edge_strip <= 0} {
    error "edge strips: EDGE_STRIP_WIDTH $::env(EDGE_STRIP_WIDTH) is not a width"
}
# the corner rule's 20 nm beyond the partition's north and south edges
set ::edge_beyond [expr {round(0.020 * $::edge_dbu)}]

set ::edge_present {}
foreach obstruction [$::edge_block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $::edge_m2} {
        dict set ::edge_present [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
}

proc edge_make_strip {x1 y1 x2 y2} {
    if {[dict exists $::edge_present [list $x1 $y1 $x2 $y2]]} {
        return 0
    }
    odb::dbObstruction_create $::edge_block $::edge_m2 $x1 $y1 $x2 $y2
    return 1
}

set ::edge_count 0
set ::edge_made 0
foreach inst [$::edge_block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(EDGE_PARTITION)} {
        continue
    }
    set box [$inst getBBox]
    set ylo [expr {[$box yMin] - $::edge_beyond}]
    set yhi [expr {[$box yMax] + $::edge_beyond}]
    incr ::edge_made [edge_make_strip [expr {[$box xMin] - $::edge_strip}] $ylo [$box xMin] $yhi]
    incr ::edge_made [edge_make_strip [$box xMax] $ylo [expr {[$box xMax] + $::edge_strip}] $yhi]
    incr ::edge_count 2
}
if {$::edge_count == 0} {
    error "edge strips: no instance of $::env(EDGE_PARTITION)"
}
puts "edge strips: $::edge_count M2 strips ($::edge_made made here),\
 [expr {1000.0 * $::edge_strip / $::edge_dbu}] nm wide, outside the east and\
 west edges of [expr {$::edge_count / 2}] partitions"
