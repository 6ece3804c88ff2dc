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

set output {}
set in_obs 0
set layer ""
set narrowed 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$in_obs && $layer eq "M6" &&
            [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x0 y0 x1 y1] &&
            $y1 - $y0 > 2 * $m6_spacing + 1e-6} {
    set line [format "%s%s %.3f %s %.3f ;" $lead $x0 [expr {$y0 + $m6_spacing}] $x1 [expr {$y1 - $m6_spacing}]]
    incr narrowed
  }
  lappend output $line
}
if {$narrowed == 0} {
  puts stderr "abstract_m6: no M6 blockage band in $source"
  exit 1
}

set handle [open $target w]
puts -nonewline $handle [join $output "\n"]
close $handle
puts "abstract_m6: $narrowed M6 bands narrowed in $target"
