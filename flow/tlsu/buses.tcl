# the flow sources this inside a proc
global rows taken row_ys site_width row_height

set block [ord::get_db_block]
set db [ord::get_db]
set halo 1.08
# A return driver carries its bit's net over the first two partitions, about
# 115 um of M6, since the repairs leave that net unsplit.
set driver_master [$db findMaster INVx8_ASAP7_75t_R]
set repeater_master [$db findMaster BUFx12f_ASAP7_75t_R]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc pin_y {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    utl::error FLW 911 "no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [microns $y]
}

proc net_loads {net skip} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $skip && [$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# free stretches of each row, less taps, end caps and cells placed here
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_ys [lsort -integer [dict keys $rows]]
set site [lindex [dict get $rows [lindex $row_ys 0]] 0 3]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc overlaps {y x0 x1} {
  global taken
  if {![dict exists $taken $y]} {
    return 0
  }
  foreach span [dict get $taken $y] {
    lassign $span a b
    if {$x0 < $b && $x1 > $a} {
      return 1
    }
  }
  return 0
}

# nearest free place to (x, y) on the side given by step (-1 west, 1 east)
proc place_near {inst x y step} {
  global rows taken row_ys site_width row_height
  set width [[$inst getMaster] getWidth]
  set x [ord::microns_to_dbu $x]
  set y [expr {[ord::microns_to_dbu $y] - $row_height / 2}]
  set best {}
  foreach row_y $row_ys {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > 6 * $row_height} {
      continue
    }
    foreach segment [dict get $rows $row_y] {
      lassign $segment row_x0 row_x1 orient
      set start [expr {$step < 0 ? $x - $width : $x}]
      set start [expr {$row_x0 + (($start - $row_x0) / $site_width) * $site_width}]
      for {set tries 0} {$tries < 80} {incr tries} {
        set candidate [expr {$start + $step * $tries * $site_width}]
        if {$candidate < $row_x0 || $candidate + $width > $row_x1} {
          break
        }
        if {![overlaps $row_y $candidate [expr {$candidate + $width}]]} {
          set cost [expr {2 * $dy + abs($candidate - $start)}]
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $candidate $row_y $orient]
          }
          break
        }
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 912 "no room for [$inst getName] near [microns $x] [microns $y]"
  }
  lassign $best cost place_x place_y orient
  $inst setOrient $orient
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus FIRM
  dict lappend taken $place_y [list $place_x [expr {$place_x + $width}]]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tlsu_part" && [regexp {(\d+)$} [$inst getName] -> index]} {
    dict set partitions $index $inst
  }
}
proc edge {inst side} {
  set box [$inst getBBox]
  return [microns [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]]
}

set bus_nets {}
set chains 0
set returns 0
foreach lane {0 1} {
  set lane_parts {}
  foreach column {0 1 2 3} {
    lappend lane_parts [dict get $partitions [expr {4 * $lane + $column}]]
  }
  set first [lindex $lane_parts 0]

  # row-write chain
  # Each partition merges the chain of the partitions west of it, so a chain
  # bit crosses a column channel as one net from a partition's east pin to the
  # next one's west pin on the same track. The nets are kept whole and on the
  # bus layers, as the return bus is. The first partition's chain inputs are
  # tied low.
  foreach column {1 2 3} {
    set part [lindex $lane_parts $column]
    set west_part [lindex $lane_parts [expr {$column - 1}]]
    foreach iterm [$part getITerms] {
      set term [[$iterm getMTerm] getName]
      if {![string match wr_in_* $term]} {
        continue
      }
      set net [$iterm getNet]
      set source [$west_part findITerm [regsub {^wr_in_} $term wr_]]
      if {$net eq "NULL" || [$source getNet] ne $net || [llength [$net getITerms]] != 2} {
        utl::error FLW 918 "$term of [$part getName] is not one net from [$west_part getName]"
      }
      lappend bus_nets $net
      incr chains
    }
  }

  # return bus, register and inverter west of the row on the bit's track
  foreach iterm [$first getITerms] {
    set term [[$iterm getMTerm] getName]
    if {![string match ret_* $term] || ![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [net_loads $net NULL]] != 4} {
      continue
    }
    # The driver is the register's inverter, or a buffer that the repair on
    # ideal clocks put between it and the partitions.
    set driver [[net_driver $net] getInst]
    set driver_name [[$driver getMaster] getName]
    set y [pin_y $iterm]
    if {[string match *INV* $driver_name]} {
      set register_pin [net_driver [[$driver findITerm A] getNet]]
      if {$register_pin eq "NULL"} {
        utl::error FLW 916 "$term of lane $lane is not driven by a register and inverter"
      }
      set register [$register_pin getInst]
      $driver swapMaster $driver_master
      place_near $driver [expr {[edge $first west] - $halo}] $y -1
      place_near $register [expr {[edge $first west] - $halo - 0.5}] $y -1
      $register setDoNotTouch 1
    } elseif {[string match *BUF* $driver_name]} {
      $driver swapMaster $repeater_master
      place_near $driver [expr {[edge $first west] - $halo}] $y -1
    } else {
      utl::error FLW 916 "$term of lane $lane is driven by $driver_name, not by an inverter or buffer"
    }
    $driver setDoNotTouch 1
    lappend bus_nets $net

    # One driver for the whole row left the far partitions' pins at up to
    # 452 ps of slew at SS against their 217 ps limit (top run 24), most of it
    # the wire's own, and one buffer west of the third partition still left
    # 569 ps at its own input (run 25): the extracted M6 over two partitions
    # carries about 6.5 kOhm. A buffer in each column channel, on the bit's
    # track, drives the next partition and the next buffer.
    set segment $net
    foreach column {1 2 3} {
      set part [lindex $lane_parts $column]
      set west_part [lindex $lane_parts [expr {$column - 1}]]
      set repeater [odb::dbInst_create $block $repeater_master ret_repeater_${lane}_${column}_$returns]
      set next [odb::dbNet_create $block ret_repeated_${lane}_${column}_$returns]
      foreach far_part [lrange $lane_parts $column end] {
        set pin [$far_part findITerm $term]
        $pin disconnect
        $pin connect $next
      }
      [$repeater findITerm A] connect $segment
      [$repeater findITerm Y] connect $next
      place_near $repeater [expr {([edge $west_part east] + [edge $part west]) / 2}] $y 1
      $repeater setDoNotTouch 1
      lappend bus_nets $next
      set segment $next
    }
    incr returns
  }
}

foreach net $bus_nets {
  $net setDoNotTouch 1
}
global_connect
puts "buses: $chains chain hops between partitions, $returns return bits placed, [llength $bus_nets] bus nets kept"
