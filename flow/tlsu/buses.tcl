# the flow sources this inside a proc
global rows taken row_ys site_width row_height

set block [ord::get_db_block]
set db [ord::get_db]
set halo 1.08
set chain_master [$db findMaster OR2x2_ASAP7_75t_R]
# A return driver carries its bit's whole net, about 230 um of M6 to four
# partition pins, since the repairs leave that net unsplit.
set driver_master [$db findMaster INVx8_ASAP7_75t_R]
set pin_master [$db findMaster BUFx6f_ASAP7_75t_R]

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
set other_bits {}
set chains 0
set returns 0
foreach lane {0 1} {
  set lane_parts {}
  foreach column {0 1 2 3} {
    lappend lane_parts [dict get $partitions [expr {4 * $lane + $column}]]
  }
  lassign $lane_parts first second third last

  # row-write chain
  # Synthesis merges the lane's four partitions in one OR4 a bit. The OR4 is
  # split into OR2 cells beside the second, third and last partition. At the
  # east edge of the second and third partition the reserved tracks cannot
  # carry both the chain and the return bus past the partition's own write
  # pins, so the chain leaves the row: each bit runs to the nearer of the outer
  # strip and the central channel, and its OR2 cells stand there in a block
  # beside the channel, nearest bits nearest the row.
  set row_box [$first getBBox]
  set row_bottom [microns [$row_box yMin]]
  set row_top [microns [$row_box yMax]]
  set chain_bits {}
  foreach iterm [$first getITerms] {
    set term [[$iterm getMTerm] getName]
    if {![string match wr_* $term] || ![$iterm isOutputSignal]} {
      continue
    }
    set inputs {}
    foreach part $lane_parts {
      lappend inputs [[$part findITerm $term] getNet]
    }
    # a bit that synthesis merged in another form is left to the placer
    set gate_pins [net_loads [lindex $inputs 0] $first]
    set gate [[lindex $gate_pins 0] getInst]
    set merged [expr {[llength $gate_pins] == 1 && [string match OR4* [[$gate getMaster] getName]]}]
    foreach net [lrange $inputs 1 end] {
      set loads [net_loads $net NULL]
      if {[llength $loads] != 1 || [[lindex $loads 0] getInst] ne $gate} {
        set merged 0
      }
    }
    if {!$merged} {
      lappend other_bits "$term of lane $lane"
      continue
    }
    set y [pin_y $iterm]
    set above [expr {$row_top - $y < $y - $row_bottom}]
    set depth [expr {$above ? $row_top - $y : $y - $row_bottom}]
    lappend chain_bits [list $depth $above $term $inputs $gate]
  }

  # The blocks keep 4 um from the row, where the partitions' own pins escape,
  # and 1.6 um in the central channel, which has no such pins but holds both
  # lanes' blocks in 12 um.
  set gate_width [microns [$chain_master getWidth]]
  set ranks {0 0 1 0}
  foreach bit [lsort -real -index 0 $chain_bits] {
    lassign $bit depth above term inputs gate
    set rank [dict get $ranks $above]
    dict incr ranks $above
    set outer [expr {$above == ($lane == 0)}]
    set clear [expr {$outer ? 4.0 : $halo + 0.5}]
    set per_row [expr {$outer ? 16 : 32}]
    set offset [expr {$clear + ($rank / $per_row) * [microns $row_height]}]
    set y [expr {$above ? $row_top + $offset : $row_bottom - $offset}]
    set x_offset [expr {$halo + ($rank % $per_row) * $gate_width}]
    foreach gate_iterm [$gate getITerms] {
      if {[$gate_iterm isOutputSignal]} {
        set output [$gate_iterm getNet]
      }
    }
    set base [regsub -all {[\[\]]} "wr_chain${lane}_$term" _]
    odb::dbInst_destroy $gate

    # each partition output gets a buffer at its pin, for the long way up the
    # channel, since the partition's own driver is sized for its edge alone
    set pin_y [expr {$above ? $row_top - $depth : $row_bottom + $depth}]
    set buffered {}
    foreach net $inputs part $lane_parts index {0 1 2 3} {
      set buffer [odb::dbInst_create $block $pin_master "${base}_pin$index"]
      set driven [odb::dbNet_create $block "${base}_buffered$index"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $driven
      place_near $buffer [expr {[edge $part east] + $halo + 4.0}] $pin_y 1
      $buffer setDoNotTouch 1
      lappend buffered $driven
    }
    set inputs $buffered

    set previous [lindex $inputs 0]
    foreach stage {1 2 3} column_part [list $second $third $last] {
      set merge [odb::dbInst_create $block $chain_master "${base}_$stage"]
      [$merge findITerm A] connect $previous
      [$merge findITerm B] connect [lindex $inputs $stage]
      if {$stage < 3} {
        set previous [odb::dbNet_create $block "${base}_merged$stage"]
      } else {
        set previous $output
      }
      [$merge findITerm Y] connect $previous
      place_near $merge [expr {[edge $column_part east] + $x_offset}] $y 1
    }
    incr chains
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
    set inverter [[net_driver $net] getInst]
    set register_pin [net_driver [[$inverter findITerm A] getNet]]
    if {![string match INV* [[$inverter getMaster] getName]] || $register_pin eq "NULL"} {
      utl::error FLW 916 "$term of lane $lane is not driven by a register and inverter"
    }
    set register [$register_pin getInst]
    set y [pin_y $iterm]
    $inverter swapMaster $driver_master
    place_near $inverter [expr {[edge $first west] - $halo}] $y -1
    place_near $register [expr {[edge $first west] - $halo - 0.5}] $y -1
    $inverter setDoNotTouch 1
    $register setDoNotTouch 1
    lappend bus_nets $net
    incr returns
  }
}

foreach net $bus_nets {
  $net setDoNotTouch 1
}
global_connect
puts "buses: $chains chain bits as OR2 chains beside the rows, $returns return bits placed, [llength $bus_nets] return nets kept"
if {[llength $other_bits] > 0} {
  utl::warn FLW 917 "[llength $other_bits] chain bits not merged by an OR4, left as synthesized: [lrange $other_bits 0 4]"
}
