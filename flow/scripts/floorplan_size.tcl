set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# height from the top's buses
# Every other M6 track is the top's. The return bus lands on the west edge and the
# row-write chain crosses from the west edge to the east edge, each bit on a track
# of its own, and the reserved tracks are taken in threes, a return bit, a free
# track and a chain bit, for each bit of the wider bus. A chain track holds pins
# at both edges, and the top has no other layer to cross a partition east to
# west, so the middle tracks and 8% more threes are kept free for its clock and
# signal wires. With every third track and 8% spare, the top's clock
# branches ran round the partitions and its tree spread over 350 ps on the global
# routes (top run 24), and a third more pairs on every third track made the
# partition too narrow beside its macros to route. The height is also a whole
# number of rows with an odd number of M6 tracks, so that the M6 grid and the
# reserved tracks map onto themselves when the partition is mirrored.
set m6_pitch [expr {[[$tech findLayer M6] getPitch] / double($dbu)}]
set row_height 0.27
set return_wires [llength [get_ports -filter "direction == input" ret_*]]
set chain_wires [llength [get_ports -filter "direction == output" wr_*]]
set bus_wires [expr {$return_wires + $chain_wires}]
set reserved_needed [expr {int(ceil(3 * max($return_wires, $chain_wires) * 1.08))}]
set rows [expr {int(ceil($reserved_needed * 2 * $m6_pitch / $row_height))}]
while {1} {
    set height [expr {$rows * $row_height}]
    set tracks [expr {int(round(($height - $m6_pitch / 2) / $m6_pitch)) + 1}]
    set reserved [expr {($tracks + 1) / 2}]
    if {round($height * 1000) % round($m6_pitch * 1000) == round($m6_pitch * 500) && $tracks % 2 == 1 &&
        $reserved >= $reserved_needed} {
        break
    }
    incr rows
}

# width at the starting utilization
# Flops are counted at the area of their scan twins, which replace them after the
# floorplan, and each row gets two end caps and a tap every 25 um.
set utilization 0.50
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} {
        set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set tap_area [expr {0.108 * $row_height}]
set width [expr {($cell_area + $macro_area) / $utilization / $height}]
set tap_area_total [expr {$rows * (2 + ceil($width / 25.0)) * $tap_area}]
set width [expr {($cell_area + $macro_area + $tap_area_total) / $utilization / $height}]
set grid 0.432
set width [expr {ceil($width / $grid) * $grid}]

puts [format "partition: %d bus wires, %d reserved M6 tracks of %d, %d rows, %.3f um high" \
    $bus_wires $reserved $tracks $rows $height]
puts [format "partition: cells %.1f um2, macros %.1f um2, taps %.1f um2, %.3f um wide at %.0f%%" \
    $cell_area $macro_area $tap_area_total $width [expr {$utilization * 100}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
