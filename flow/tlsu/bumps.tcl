source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set bumps [tlsu_bumps [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
set half_pad [expr {[dict get $bumps pad] / 2}]

# M9 straps of each supply net, as x ranges with their y extent
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $net_name [list \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}

# one point on each strap of the bump's net under its pad, at the pad's
# centre and 6 um either side
set points {VDD {} VSS {}}
set lonely {}
foreach bump [dict get $bumps bumps] {
  lassign $bump net_name x y
  set found 0
  foreach strap [dict get $straps $net_name] {
    lassign $strap x_min x_max y_min y_max
    set centre [expr {($x_min + $x_max) / 2}]
    if {$centre < $x - $half_pad || $centre > $x + $half_pad} {
      continue
    }
    foreach offset {-6.0 0.0 6.0} {
      set point_y [expr {$y + $offset}]
      if {$point_y >= $y_min && $point_y <= $y_max} {
        dict lappend points $net_name [format {["M9", %.3f, %.3f]} $centre $point_y]
        incr found
      }
    }
  }
  if {$found == 0} {
    lappend lonely $bump
  }
}
if {[llength $lonely] > 0} {
  utl::error FLW 904 "bumps over no strap of their net: [lrange $lonely 0 4]"
}

set out [open $::env(BUMP_SOURCES) w]
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  puts $out "sources.$net_name = \["
  puts $out "  [join [dict get $points $net_name] ",\n  "],"
  puts $out "\]"
}
close $out
puts "bump sources: [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS points in $::env(BUMP_SOURCES)"
