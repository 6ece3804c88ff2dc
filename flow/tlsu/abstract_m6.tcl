# The estimates at placement take M6 as closed where blockage bands cover two
# of every three tracks, and lead every wire round the partitions. Each band is
# narrowed by one M6 spacing on either side. A top wire on the partition's own
# tracks would still touch it, the reserved tracks keep their distance, and the
# global router finds the same capacity. A band of one track stays as it is.
set m6_spacing 0.032
set m5_spacing 0.024

lassign $argv source target
set handle [open $source]
set lines [split [read $handle] "\n"]
close $handle

set width 0.0
set height 0.0
foreach line $lines {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
    break
  }
}

# outer edge pins
set pin_layer ""
set in_obs 0
set edge_pins {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {!$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> pin_layer]} {
  } elseif {!$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    if {$pin_layer eq "M5" && abs($y1 - $height) < 1e-6} {
      lappend edge_pins [list $x0 $y0 $x1 $y1]
    }
  }
}
set edge_pins [lsort -real -index 0 $edge_pins]
if {$height == 0.0 || [llength $edge_pins] == 0} {
  puts stderr "abstract_m6: no size or no M5 pin on the outer edge in $source"
  exit 1
}

# The partition's row of M5 pins on its outer edge, one every 0.096 um, lay
# under the blockage, so the router could reach them only by vias from the
# reserved M6 track next to the edge, and those vias clashed by the thousand
# (top run 22). The blockage now stops at the pins' foot and keeps
# one spacing from each pin above it, so that each pin is reached straight on
# M5 from the strip, and that M6 track is closed.
set band_bottom [tcl::mathfunc::min {*}[lmap pin $edge_pins {lindex $pin 1}]]
set m5_blockage [list [format "     RECT 0 -0.023 %s %.3f ;" $width $band_bottom]]
# The wide blockage beyond the row's ends keeps a track more from the end pins,
# since the router holds wide shapes to a larger spacing.
set wide_spacing [expr {$m5_spacing + 0.048}]
set left 0.0
set gap $wide_spacing
foreach pin $edge_pins {
  lassign $pin x0 y0 x1 y1
  if {$x0 - $gap > $left + 1e-6} {
    lappend m5_blockage [format "     RECT %.3f %.3f %.3f %.3f ;" $left $band_bottom [expr {$x0 - $gap}] [expr {$height + 0.023}]]
  }
  set left [expr {$x1 + $m5_spacing}]
  set gap $m5_spacing
}
set left [expr {$left - $m5_spacing + $wide_spacing}]
lappend m5_blockage [format "     RECT %.3f %.3f %s %.3f ;" $left $band_bottom $width [expr {$height + 0.023}]]
set m6_edge [list [format "     RECT 0 %.3f %s %.3f ;" [expr {$height - 0.192}] $width [expr {$height - 0.112}]]]

set output {}
set in_obs 0
set layer ""
set narrowed 0
set bands 0
set m5_replaced 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    if {$layer eq "M6"} {
      lappend output $line {*}$m6_edge
      continue
    }
  } elseif {$in_obs && $layer eq "M5" && [regexp {^\s*RECT\s} $line]} {
    if {$m5_replaced} {
      puts stderr "abstract_m6: more than one M5 blockage in $source"
      exit 1
    }
    lappend output {*}$m5_blockage
    set m5_replaced 1
    continue
  } elseif {$in_obs && $layer eq "M6" &&
            [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x0 y0 x1 y1]} {
    incr bands
    if {$y1 - $y0 > 2 * $m6_spacing + 1e-6} {
      set line [format "%s%s %.3f %s %.3f ;" $lead $x0 [expr {$y0 + $m6_spacing}] $x1 [expr {$y1 - $m6_spacing}]]
      incr narrowed
    }
  }
  lappend output $line
}
if {$bands == 0 || !$m5_replaced} {
  puts stderr "abstract_m6: no M6 blockage band or no M5 blockage in $source"
  exit 1
}

set handle [open $target w]
puts -nonewline $handle [join $output "\n"]
close $handle
puts "abstract_m6: $narrowed of $bands M6 bands narrowed, [llength $edge_pins] outer edge pins cleared on M5 in $target"
