# The estimates at placement take M6 as closed where blockage bands cover two
# of every three tracks, and lead every wire round the partitions. Each band is
# narrowed by one M6 spacing on either side. A top wire on the partition's own
# tracks would still touch it, the reserved tracks keep their distance, and the
# global router finds the same capacity. A band of one track stays as it is.
set m6_spacing 0.032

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

# The partition's own abstract already cuts its M5 blockage round the outer
# edge pins, so that the top reaches each pin straight on M5 from the strip.
# The reserved M6 track over those pins stays closed here, since vias dropped
# onto it clashed by the thousand (top run 22).
set m6_edge [list [format "     RECT 0 %.3f %s %.3f ;" [expr {$height - 0.192}] $width [expr {$height - 0.112}]]]

set output {}
set in_obs 0
set layer ""
set narrowed 0
set bands 0
set m5_rects 0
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
    incr m5_rects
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
if {$bands == 0 || $m5_rects < 2} {
  puts stderr "abstract_m6: no M6 blockage band, or an M5 blockage not cut round the outer edge pins, in $source"
  exit 1
}

set handle [open $target w]
puts -nonewline $handle [join $output "\n"]
close $handle
puts "abstract_m6: $narrowed of $bands M6 bands narrowed, the M6 track over the outer edge pins closed in $target"
