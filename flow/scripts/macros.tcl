set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# array banks in name order
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend banks [list [$inst getName] $inst]
    }
}
set banks [lmap pair [lsort -dictionary -index 0 $banks] {lindex $pair 1}]
if {[llength $banks] != 8} {
    error "macros: [llength $banks] fakeregfile_128x64 found, 8 expected"
}

# two columns of four, back to back in the middle
# Every macro pin is on one edge, so the west column stands as drawn and the east
# column is mirrored, and both pin faces look outward onto their escape channels.
# The stack starts on a multiple of 2.16 um, where rows and M4 tracks meet.
set master [[lindex $banks 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set site 0.054
set x_west [expr {round(($width / 2 - $macro_width) / $site) * $site}]
set x_east [expr {$x_west + $macro_width}]
set y_base [expr {round(($height - 4 * $macro_height) / 2 / 2.16) * 2.16}]

foreach inst $banks index {0 1 2 3 4 5 6 7} {
    set row [expr {$index / 2}]
    set y [expr {$y_base + $row * $macro_height}]
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $x_west $y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x_east $y] -orientation MY
    }
    $inst setPlacementStatus FIRM
}
puts [format "macros: columns at x %.3f and %.3f, stack from y %.3f to %.3f" \
    $x_west $x_east $y_base [expr {$y_base + 4 * $macro_height}]]
