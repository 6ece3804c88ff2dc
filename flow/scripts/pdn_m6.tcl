set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set width [[$block getDieArea] xMax]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via [$tech findVia VIA56]
set half_width [expr {[$m6 getWidth] / 2}]

# M6 straps and supply pins
# The straps are VDD and VSS pairs on the two partition tracks between reserved ones,
# every 15th track period, so they stay off the top's tracks in both orientations.
# They are drawn here because the grid generator places no via between a minimum
# width M6 wire and a wide M5 strap.
set track_y [[$block findTrackGrid $m6] getGridY]
set phase [expr {(2 * ([llength $track_y] - 1)) % 3}]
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
    for {set k [expr {21 + ($phase + $offset) % 3}]} {$k < [llength $track_y]} {incr k 45} {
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
