read_db $::env(ABSTRACT_DB)
set lef_file $::env(ABSTRACT_LEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set m6 [$tech findLayer M6]
set half_width [expr {[$m6 getWidth] / 2}]

# free M6 tracks of the partition
# The abstract blocks every layer in use over the whole outline. On M6 only the
# partition's own tracks are blocked, so the top can run its buses straight across
# on the reserved ones; the supply straps stay open as pins for the top's vias.
set track_y [[$block findTrackGrid $m6] getGridY]
set straps {}
foreach name {VDD VSS} {
    foreach pin [[$block findBTerm $name] getBPins] {
        foreach box [$pin getBoxes] {
            dict set straps [expr {([$box yMin] + [$box yMax]) / 2}] 1
        }
    }
}
set runs {}
set run {}
set index -1
foreach y $track_y {
    incr index
    if {$index % 2 == 0 || [dict exists $straps $y]} {
        if {[llength $run]} {
            lappend runs $run
        }
        set run {}
    } else {
        lappend run $y
    }
}
if {[llength $run]} {
    lappend runs $run
}

set obstruction "    LAYER M6 ;\n"
foreach run $runs {
    append obstruction [format "     RECT  0 %.3f %.3f %.3f ;\n" \
        [expr {([lindex $run 0] - $half_width) / double($dbu)}] $width \
        [expr {([lindex $run end] + $half_width) / double($dbu)}]]
}

# The row-write chain enters and leaves on the same reserved track, so a top
# wire over the partition on that track would meet both pins. Those tracks are
# closed between the pins, as the partition's own layout closes them.
set pin_reach 0.640
set chain_tracks 0
foreach bterm [$block getBTerms] {
    if {![string match wr_in_* [$bterm getName]]} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            append obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
                $pin_reach [expr {($y - $half_width) / double($dbu)}] \
                [expr {$width - $pin_reach}] [expr {($y + $half_width) / double($dbu)}]]
            incr chain_tracks
        }
    }
}

# supply pins at the partition's own cuts
# A strap pin is one rectangle, and the top's drop analysis draws the whole
# partition's current from the rectangle's centre, so run 23 read 7% at the
# partitions where the straps' own cuts see about 1.4%. Each strap gets a short
# pin over every pair of M5 to M6 cuts that feeds the partition's grid, which is
# where the current leaves the strap in the layout.
set m5 [$tech findLayer M5]
set supply_ports {}
foreach name {VDD VSS} {
    set places {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
                set bottom [$via getBottomLayer]
                set top [$via getTopLayer]
            } else {
                set bottom [$via getBottomLayer]
                set top [$via getTopLayer]
            }
            if {$bottom ne $m5 || $top ne $m6} {
                continue
            }
            lassign [$sbox getViaXY] x y
            # cuts of one crossing lie within one M5 strap's width
            dict set places [list $y [expr {int(floor($x / (0.2 * $dbu)))}]] [list $x $y]
        }
    }
    set ports ""
    dict for {key place} $places {
        lassign $place x y
        append ports [format "    PORT\n      LAYER M6 ;\n        RECT  %.3f %.3f %.3f %.3f ;\n    END\n" \
            [expr {($x - 0.064 * $dbu) / double($dbu)}] [expr {($y - $half_width) / double($dbu)}] \
            [expr {($x + 0.064 * $dbu) / double($dbu)}] [expr {($y + $half_width) / double($dbu)}]]
    }
    if {[dict size $places] == 0} {
        error "abstract: no M5 to M6 cut on $name"
    }
    dict set supply_ports $name [list [dict size $places] $ports]
}

set handle [open $lef_file r]
set lef [read $handle]
close $handle
if {![regsub {    LAYER M6 ;\n     RECT [^\n]*;\n} $lef $obstruction lef]} {
    error "abstract: no M6 blockage found in $lef_file"
}

# M5 at the outer edge
# The row of M5 pins on the partition's outer (north) edge, one every 0.096 um,
# is reached by the top straight on M5 from the strip. The partition's own M5
# wires between those pins keep one spacing from them, so the blockage stops at
# the pins' foot and keeps one spacing round each pin above it, as the layout
# does; the one blockage over the whole outline, which also covered the pins and
# reached 0.023 um past the edge, made every top wire on such a pin a short to
# the abstract (2,712 shorts on M5 in the release run's routing check, while the
# top had been routed against this cut-out form). The wide blockage beyond the
# row's ends keeps a track more from the end pins, since wide shapes take a
# larger spacing.
set m5_spacing 0.024
set wide_spacing [expr {$m5_spacing + 0.048}]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set edge_pins {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $m5 && [$box yMax] == [[$block getDieArea] yMax]} {
                lappend edge_pins [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
}
if {[llength $edge_pins] == 0} {
    error "abstract: no M5 pin on the outer edge"
}
set edge_pins [lsort -real -index 0 $edge_pins]
set band_bottom [tcl::mathfunc::min {*}[lmap pin $edge_pins {lindex $pin 1}]]
set m5_obstruction "    LAYER M5 ;\n"
append m5_obstruction [format "     RECT 0 -0.023 %.3f %.3f ;\n" $width $band_bottom]
set left 0.0
set gap $wide_spacing
foreach pin $edge_pins {
    lassign $pin x0 y0 x1 y1
    if {$x0 - $gap > $left + 1e-6} {
        append m5_obstruction [format "     RECT %.3f %.3f %.3f %.3f ;\n" $left $band_bottom [expr {$x0 - $gap}] [expr {$height + 0.023}]]
    }
    set left [expr {$x1 + $m5_spacing}]
    set gap $m5_spacing
}
set left [expr {$left - $m5_spacing + $wide_spacing}]
append m5_obstruction [format "     RECT %.3f %.3f %.3f %.3f ;\n" $left $band_bottom $width [expr {$height + 0.023}]]
if {![regsub {    LAYER M5 ;\n     RECT [^\n]*;\n} $lef $m5_obstruction lef]} {
    error "abstract: no single M5 blockage found in $lef_file"
}
foreach name {VDD VSS} {
    lassign [dict get $supply_ports $name] count ports
    if {![regsub "(  PIN $name\n.*?)(  END $name\n)" $lef "\\1[string map {& \\&} $ports]\\2" lef]} {
        error "abstract: no pin $name in $lef_file"
    }
}
set handle [open $lef_file w]
puts -nonewline $handle $lef
close $handle
puts "abstract: [lindex [dict get $supply_ports VDD] 0] VDD and [lindex [dict get $supply_ports VSS] 0] VSS pins at the strap cuts"
puts "abstract: $chain_tracks chain tracks closed between their pins"
puts "abstract: M5 blockage cut round [llength $edge_pins] outer edge pins"
puts "abstract: M6 blocked in [llength $runs] bands, [expr {([llength $track_y] + 1) / 2}] reserved tracks and [dict size $straps] straps open"
