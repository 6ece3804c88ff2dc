proc tlsu_snap_down {value grid {residue 0.0}} {
  set count [expr {floor(($value - $residue) / $grid + 1e-6)}]
  return [format %.3f [expr {$count * $grid + $residue}]]
}

proc tlsu_snap_up {value grid {residue 0.0}} {
  set count [expr {ceil(($value - $residue) / $grid - 1e-6)}]
  return [format %.3f [expr {$count * $grid + $residue}]]
}

# Partition row 1 is placed MX, so its M6 tracks land on the top's tracks only
# when its origin is offset by (2 * track offset - height) modulo the pitch.
proc tlsu_geometry {width height} {
  set side_strip 30.0
  # The north and south strips carry all the traffic across the partition
  # columns beside the return buses on the reserved tracks, the row-write
  # chains among it. At 30 um the cut west of the second column was 930 tracks
  # short, and at 40 um detailed routing could not close (run 17).
  set end_strip 60.0
  set channel_max 12.0
  set core_margin 1.08
  set site_width 0.054
  set row_height 0.27
  set m5_pitch 0.048
  set m6_pitch 0.064
  set m6_offset 0.016

  set column_pitch [tlsu_snap_down [expr {$width + $channel_max}] $m5_pitch]
  set west [tlsu_snap_up $side_strip $m5_pitch]

  set mirrored_residue [expr {2 * $m6_offset - $height}]
  set mirrored_residue [expr {$mirrored_residue - $m6_pitch * floor($mirrored_residue / $m6_pitch)}]
  set south_row [tlsu_snap_up $end_strip $m6_pitch $mirrored_residue]
  set north_row [tlsu_snap_down [expr {$south_row + $height + $channel_max}] $m6_pitch]

  set die_width [tlsu_snap_up [expr {$west + 3 * $column_pitch + $width + $side_strip}] $site_width]
  set die_height [tlsu_snap_up [expr {$north_row + $height + $end_strip}] $row_height]

  set core_x [tlsu_snap_down [expr {$die_width - $core_margin}] $site_width]
  set core_y [tlsu_snap_down [expr {$die_height - $core_margin}] $row_height]

  set origins {}
  for {set index 0} {$index < 8} {incr index} {
    set column [expr {$index % 4}]
    set x [format %.3f [expr {$west + $column * $column_pitch}]]
    if {$index < 4} {
      dict set origins $index [list $x $north_row R0]
    } else {
      dict set origins $index [list $x $south_row MX]
    }
  }

  return [dict create \
    die [list 0 0 $die_width $die_height] \
    core [list $core_margin $core_margin $core_x $core_y] \
    column_channel [format %.3f [expr {$column_pitch - $width}]] \
    central_channel [format %.3f [expr {$north_row - $south_row - $height}]] \
    origins $origins]
}

# C4 bumps at 40 um pitch, centred on the die, VDD where column plus row is even
proc tlsu_bumps {die_width die_height} {
  set pitch 40.0
  set columns [expr {int(floor(($die_width - 20.0) / $pitch)) + 1}]
  set rows [expr {int(floor(($die_height - 20.0) / $pitch)) + 1}]
  set first_x [tlsu_snap_down [expr {($die_width - ($columns - 1) * $pitch) / 2}] 0.08]
  set first_y [tlsu_snap_down [expr {($die_height - ($rows - 1) * $pitch) / 2}] 0.08]
  set bumps {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      lappend bumps [list $net \
        [format %.3f [expr {$first_x + $column * $pitch}]] \
        [format %.3f [expr {$first_y + $row * $pitch}]]]
    }
  }
  return [dict create pitch $pitch pad 16.0 first_x $first_x first_y $first_y bumps $bumps]
}

if {[info exists argv0] && [file tail $argv0] eq "geometry.tcl"} {
  set lef [open [lindex $argv 0]]
  set text [read $lef]
  close $lef
  if {![regexp {MACRO\s+tlsu_part\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    puts stderr "no tlsu_part SIZE in [lindex $argv 0]"
    exit 1
  }
  set geometry [tlsu_geometry $width $height]
  switch [lindex $argv 1] {
    die {puts [dict get $geometry die]}
    core {puts [dict get $geometry core]}
    default {puts $geometry}
  }
}
