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
set phase [expr {(2 * ([llength $track_y] - 1)) % 3}]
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
    if {$index % 3 == $phase || [dict exists $straps $y]} {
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

set handle [open $lef_file r]
set lef [read $handle]
close $handle
if {![regsub {    LAYER M6 ;\n     RECT [^\n]*;\n} $lef $obstruction lef]} {
    error "abstract: no M6 blockage found in $lef_file"
}
set handle [open $lef_file w]
puts -nonewline $handle $lef
close $handle
puts "abstract: M6 blocked in [llength $runs] bands, [expr {([llength $track_y] - $phase + 2) / 3}] reserved tracks and [dict size $straps] straps open"
