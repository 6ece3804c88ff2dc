set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set width [[$block getDieArea] xMax]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via [$tech findVia VIA56]
set half_width [expr {[$m6 getWidth] / 2}]

# M6 straps and supply pins
# The straps are VDD and VSS pairs on the partition tracks either side of a reserved
# one, every 46 tracks, so they stay off the top's tracks in both orientations.
# They are drawn here because the grid generator places no via between a minimum
# width M6 wire and a wide M5 strap.
set track_y [[$block findTrackGrid $m6] getGridY]
set dbu [$block getDbUnitsPerMicron]
set straps 0
set floating 0
set cuts 0

# two cuts where the M5 strap holds them
# The cuts stand 0.04 um apart, over the 0.034 um that the rules ask, and keep
# 0.016 um of M5 on either side.
set cut_offset [expr {round(0.032 * $dbu)}]
set two_cut_width [expr {round(0.12 * $dbu)}]
foreach name {VSS VDD} offset {1 2} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
    }

    # the rails' own ends are no pins for the top
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set columns {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m5} {
                lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] [$box getDX]]
            }
        }
    }
    for {set k [expr {19 + 2 * $offset}]} {$k < [llength $track_y]} {incr k 46} {
        set y [lindex $track_y $k]

        # a strap past the ends of the M5 straps would float
        set crossings {}
        foreach column $columns {
            lassign $column x y_low y_high strap_width
            if {$y_low < $y && $y < $y_high} {
                lappend crossings $x $strap_width
            }
        }
        if {![llength $crossings]} {
            incr floating
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $m6 0 [expr {$y - $half_width}] $width [expr {$y + $half_width}] STRIPE
        foreach {x strap_width} $crossings {
            if {$strap_width >= $two_cut_width} {
                odb::dbSBox_create $swire $via [expr {$x - $cut_offset}] $y STRIPE
                odb::dbSBox_create $swire $via [expr {$x + $cut_offset}] $y STRIPE
                incr cuts 2
            } else {
                odb::dbSBox_create $swire $via $x $y STRIPE
                incr cuts
            }
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m6 0 [expr {$y - $half_width}] $width [expr {$y + $half_width}]
        $pin setPlacementStatus FIRM
        incr straps
    }
}
puts "power: $straps M6 straps with pins and $cuts cuts down to M5, $floating left out past the ends of the M5 straps"

# rail joints past the ends of the M5 straps
# The straps stop short of the north edge, where the pins take M5, and the top
# rail met no strap between the outer columns. It drew its current through up
# to 19 um of M1 and M2 rail (0.73% drop at the command registers). An M3 joint
# now runs from the last rail that each strap reaches to the rails past its end,
# with the strap's own M2 to M3 via on each of them.
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set die [$block getDieArea]
set rail_pitch [expr {round(0.54 * $dbu)}]
set joints 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set rails {}
    set straps {}
    set stack_vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[$via getBottomLayer] eq $m2 && [$via getTopLayer] eq $m3} {
                    lassign [$box getViaXY] x y
                    dict set stack_vias "$x $y" $via
                }
            } elseif {[$box getTechLayer] eq $m2 && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
            } elseif {[$box getTechLayer] eq $m5} {
                dict lappend straps [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box yMin] [$box yMax]]
            }
        }
    }
    set rails [lsort -integer -index 0 $rails]

    dict for {x segments} $straps {
        set rail_ys [lmap rail $rails {
            lassign $rail y x_low x_high
            if {$x < $x_low || $x > $x_high} continue
            set y
        }]
        set low [tcl::mathfunc::min {*}[lmap segment $segments {lindex $segment 0}]]
        set high [tcl::mathfunc::max {*}[lmap segment $segments {lindex $segment 1}]]
        foreach side {1 -1} {
            set end [expr {$side > 0 ? $high : $low}]
            set inside [lmap y $rail_ys {
                if {($end - $y) * $side < 0} continue
                set y
            }]
            if {![llength $inside]} {
                continue
            }
            set reached [expr {$side > 0 ? [lindex $inside end] : [lindex $inside 0]}]
            if {![dict exists $stack_vias "$x $reached"]} {
                continue
            }
            set via [dict get $stack_vias "$x $reached"]
            set pad ""
            foreach shape [$via getBoxes] {
                if {[$shape getTechLayer] eq $m3} {
                    set pad $shape
                }
            }

            # rails past the end, in unbroken steps up to the die edge
            set last $reached
            while {[lsearch -exact $rail_ys [expr {$last + $side * $rail_pitch}]] >= 0} {
                set y [expr {$last + $side * $rail_pitch}]
                if {$y + [$pad yMax] > [$die yMax] || $y + [$pad yMin] < [$die yMin]} {
                    break
                }
                set last $y
            }
            if {$last == $reached} {
                continue
            }
            set swire [odb::dbSWire_create $net ROUTED]
            set bottom [expr {min($reached, $last)}]
            set top [expr {max($reached, $last)}]
            odb::dbSBox_create $swire $m3 [expr {$x + [$pad xMin]}] [expr {$bottom + [$pad yMin]}] \
                [expr {$x + [$pad xMax]}] [expr {$top + [$pad yMax]}] STRIPE
            for {set y [expr {$reached + $side * $rail_pitch}]} {($last - $y) * $side >= 0} {incr y [expr {$side * $rail_pitch}]} {
                odb::dbSBox_create $swire $via $x $y STRIPE
            }
            incr joints
        }
    }
}
puts "power: $joints M3 joints to rails past the ends of the M5 straps"
