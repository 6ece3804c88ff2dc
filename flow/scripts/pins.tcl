set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

proc port_names {pattern direction} {
    lsort -dictionary [lmap port [get_ports -quiet -filter "direction == $direction" $pattern] {get_name $port}]
}

# reserved M6 tracks
# Every other M6 track belongs to the top, the first and last among them. The
# track count is odd, so the set maps onto itself when the partition is mirrored
# about its middle (MX copies).
set m6 [$tech findLayer M6]
set track_y [lmap y [[$block findTrackGrid $m6] getGridY] {expr {$y / double($dbu)}}]
if {[llength $track_y] % 2 == 0} {
    error "pins: [llength $track_y] M6 tracks, an odd count expected"
}
set reserved {}
for {set k 0} {$k < [llength $track_y]} {incr k 2} {
    lappend reserved [lindex $track_y $k]
}

# return bus on the west edge, row writes on the east edge
# The reserved tracks are taken in threes, the first for a return bit and the
# third for a chain bit, with the wide data buses split around their control
# bits. The middle track of each three and the threes left over, spread evenly
# over the height, are free for the top to cross the partition east to west.
# The first and last threes stay free, since pins on the outermost tracks are
# reached only from outside the die.
set return_data [port_names ret_data* input]
set return_control [port_names {ret_valid ret_fault ret_slot*} input]
set half [expr {[llength $return_data] / 2}]
set west [concat [lrange $return_data 0 $half-1] $return_control [lrange $return_data $half end]]

set write_data [port_names wr_data* output]
set write_control [lsort -dictionary [lsearch -all -inline -not [port_names wr_* output] wr_data*]]
set half [expr {[llength $write_data] / 2}]
set east [concat [lrange $write_data 0 $half-1] $write_control [lrange $write_data $half end]]

set groups {}
foreach {first middle third} $reserved {
    if {$third ne ""} {
        lappend groups [list $first $third]
    }
}
set used [expr {max([llength $west], [llength $east])}]
set inner [expr {[llength $groups] - 2}]
if {$used > $inner} {
    error "pins: [llength $west] + [llength $east] bus pins need more than [llength $reserved] reserved tracks"
}
set even {}
set odd {}
for {set index 0} {$index < $used} {incr index} {
    lassign [lindex $groups [expr {1 + ($index * $inner + $inner / 2) / $used}]] first third
    lappend even $first
    lappend odd $third
}
set west_tracks [lrange $even [expr {([llength $even] - [llength $west]) / 2}] end]
set east_tracks [lrange $odd [expr {([llength $odd] - [llength $east]) / 2}] end]

set bus_pin_length 0.512
set track_use {}
foreach name $west y [lrange $west_tracks 0 [llength $west]-1] {
    place_pin -pin_name $name -layer M6 -location [list [expr {$bus_pin_length / 2}] $y] \
        -pin_size [list $bus_pin_length 0.032]
    dict set track_use $y west
}
foreach name $east y [lrange $east_tracks 0 [llength $east]-1] {
    place_pin -pin_name $name -layer M6 -location [list [expr {$width - $bus_pin_length / 2}] $y] \
        -pin_size [list $bus_pin_length 0.032]
    dict set track_use $y east
}

# the chain of the partitions west enters on the track that it leaves by
foreach name $east y [lrange $east_tracks 0 [llength $east]-1] {
    set input [regsub {^wr_} $name wr_in_]
    if {[llength [get_ports -quiet $input]] == 0} {
        error "pins: no chain input $input for $name"
    }
    place_pin -pin_name $input -layer M6 -location [list [expr {$bus_pin_length / 2}] $y] \
        -pin_size [list $bus_pin_length 0.032]
    dict set track_use $y both
}

# command, done, store, trf and scan pins on the north edge
set m5 [$tech findLayer M5]
set track_x [lmap x [[$block findTrackGrid $m5] getGridX] {expr {$x / double($dbu)}}]
set north [concat \
    [port_names scan_in* input] [port_names rst_core_n input] [port_names cmd_* input] \
    [port_names done_* output] [port_names ret_stray output] [port_names trf_* input] \
    [port_names st_* output] [port_names scan_en input] [port_names scan_out* output]]
set step [expr {min(3, [llength $track_x] / [llength $north])}]
if {$step < 2} {
    error "pins: [llength $north] north pins do not fit on [llength $track_x] M5 tracks"
}
set first [expr {([llength $track_x] - $step * [llength $north]) / 2}]
set edge_pin_length 0.256
foreach name $north {
    place_pin -pin_name $name -layer M5 -location [list [lindex $track_x $first] [expr {$height - $edge_pin_length / 2}]] \
        -pin_size [list 0.024 $edge_pin_length]
    incr first $step
}

# clk_core on the south edge, facing the top's central channel
set middle [lindex $track_x [expr {[llength $track_x] / 2}]]
place_pin -pin_name clk_core -layer M5 -location [list $middle [expr {$edge_pin_length / 2}]] \
    -pin_size [list 0.024 $edge_pin_length]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: no place for $unplaced"
}

# routing obstructions on the reserved tracks
# Each blocks the track's wire over the whole partition but for the pin at its end and
# a gap of one pitch, so the top can run its buses straight across.
set gap [expr {2 * 0.064}]
foreach y $reserved {
    set x_low 0.0
    set x_high $width
    if {[dict exists $track_use $y]} {
        set use [dict get $track_use $y]
        if {$use eq "west" || $use eq "both"} {
            set x_low [expr {$bus_pin_length + $gap}]
        }
        if {$use eq "east" || $use eq "both"} {
            set x_high [expr {$width - $bus_pin_length - $gap}]
        }
    }
    odb::dbObstruction_create $block $m6 \
        [expr {round($x_low * $dbu)}] [expr {round(($y - 0.016) * $dbu)}] \
        [expr {round($x_high * $dbu)}] [expr {round(($y + 0.016) * $dbu)}]
}
puts "pins: [llength $west] + [llength $east] west, [llength $east] east, [llength $north] north, [llength $reserved] reserved M6 tracks obstructed"
