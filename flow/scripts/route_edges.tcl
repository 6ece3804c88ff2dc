# Report after the routed repair: the top's nets whose M2 comes within the
# layer's spacing plus 2 nm of a partition's east or west edge, where the
# partitions' M2 rails end. The deck's M2 corner-to-corner rule (M2.S.6) asks
# 20 nm from a rail end, which the partition's abstract does not show to the
# router; the top's M2 obstruction strips outside those edges keep the router
# away from them (flow/tlsu/edge_strips.tcl). The report reads the routed
# database and writes none; the sign-off's DRC judges the layout.
#
# EDGE_PARTITION names the partition's master.

read_db $::env(RESULTS_DIR)/5_2_route.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {[$m2 getSpacing] + round(0.002 * $dbu)}]

# the partitions' east and west edges
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(EDGE_PARTITION)} {
        continue
    }
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box yMin] [$box yMax] -1]
    lappend edges [list [$box xMax] [$box yMin] [$box yMax] 1]
}
if {[llength $edges] == 0} {
    error "edges: no instance of $::env(EDGE_PARTITION)"
}

proc near_edge {x1 y1 x2 y2} {
    foreach edge $::edges {
        lassign $edge x ylo yhi side
        if {$y2 < $ylo - $::reach || $y1 > $yhi + $::reach} {
            continue
        }
        if {$side < 0 && $x2 > $x - $::reach && $x1 < $x} {
            return 1
        }
        if {$side > 0 && $x1 < $x + $::reach && $x2 > $x} {
            return 1
        }
    }
    return 0
}

proc on_m2 {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        return [expr {[[$via getBottomLayer] getName] eq "M2" || [[$via getTopLayer] getName] eq "M2"}]
    }
    return [expr {[[$shape getTechLayer] getName] eq "M2"}]
}

proc nets_near_edges {} {
    set found {}
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set box [$wire getBBox]
        if {![near_edge [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            continue
        }
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[on_m2 $shape] &&
                [near_edge [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                lappend found [$net getName]
                break
            }
        }
    }
    return $found
}

set near [nets_near_edges]
puts "edges: [llength $near] nets with M2 within [expr {1000.0 * $reach / $dbu}] nm of a partition's east or west edge: $near"
