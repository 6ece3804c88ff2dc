# partition clock branch
# Three buffers run down the middle column channel to the central channel,
# which every partition's clock pin faces, so that the partitions' own trees
# start ahead of the top's registers.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]
foreach iterm $::partition_clock_pins {
  $iterm connect $clock_net
}
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set north_bottom [$die yMax]
set south_top [$die yMin]
foreach iterm $::partition_clock_pins {
  set box [[$iterm getInst] getBBox]
  if {[[$iterm getInst] getOrient] eq "R0"} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } else {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
set central [ord::dbu_to_microns [expr {($north_bottom + $south_top) / 2}]]
set near_port [ord::dbu_to_microns [expr {[$core yMax] - 2000}]]
set loads [lmap iterm $::partition_clock_pins {get_pins [[$iterm getInst] getName]/clk_core}]
foreach y [list $central [expr {($central + $near_port) / 2}] $near_port] {
  set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -load_pins $loads \
    -location [list $middle $y] -buffer_name partition_clock -net_name partition_clock]
  set loads [get_pins [get_full_name $buffer]/A]
}

# scan order along the tree
# The chains were stitched by place before the tree existed, so neighbours in a
# chain sat on different leaves, and the 5% derate on the unshared part of their
# clock paths cost most of the shift links a hold cell (top run 22). Each top
# chain keeps its flops and its two ends, and the flops between are ordered
# leaf by leaf, nearest first, so that a shift link mostly joins two flops of
# one leaf buffer.
proc leaf_of {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "none" : [[$driver getInst] getName]}]
}
proc nearest_first {insts x y} {
  set order {}
  while {[llength $insts] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach inst $insts {
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $insts $best]
    lappend order $inst
    set insts [lreplace $insts $best $best]
    lassign [$inst getLocation] x y
  }
  return $order
}

# the flop or port ahead of each scan input, through buffers and inverter pairs
proc scan_source {inst} {
  set net [[$inst findITerm SI] getNet]
  set path {}
  set inverted 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 1 && !$inverted} {
        return [list port [[lindex $bterms 0] getName] $path]
      }
      return [list none {} $path]
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list [expr {$inverted ? "none" : "flop"}] $source $path]
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return [list none {} $path]
    }
    lappend path $source
    set net [[$source findITerm A] getNet]
  }
}

set next_of {}
set head_of {}
set buffers_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [scan_source $inst] kind source path
  if {$kind eq "flop"} {
    dict set next_of $source $inst
  } elseif {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} $source -> chain] && $chain >= 32} {
    dict set head_of $chain $inst
  }
  dict set buffers_of $inst $path
}

set reordered 0
set removed 0
foreach chain [lsort -integer [dict keys $head_of]] {
  set flops [list [dict get $head_of $chain]]
  while {[dict exists $next_of [lindex $flops end]]} {
    lappend flops [dict get $next_of [lindex $flops end]]
    if {[llength $flops] > 100000} {
      utl::error FLW 921 "scan chain $chain does not end"
    }
  }
  if {[llength $flops] < 3} {
    utl::error FLW 921 "scan chain $chain traced to [llength $flops] flops"
  }

  set first [lindex $flops 0]
  set last [lindex $flops end]
  set groups {}
  foreach inst [lrange $flops 1 end-1] {
    dict lappend groups [leaf_of $inst] $inst
  }
  lassign [$first getLocation] x y
  set order [list $first]
  while {[dict size $groups] > 0} {
    set best {}
    set best_distance -1
    dict for {leaf members} $groups {
      foreach inst $members {
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    set members [nearest_first [dict get $groups $best] $x $y]
    lappend order {*}$members
    dict unset groups $best
    lassign [[lindex $members end] getLocation] x y
  }
  lappend order $last

  # each flop after the first takes the previous one's output straight, and
  # buffers left with no load on the old links go
  set previous [[$first findITerm QN] getNet]
  set stale {}
  foreach inst [lrange $order 1 end] {
    lappend stale {*}[dict get $buffers_of $inst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    $inst setDoNotTouch $held
    set previous [[$inst findITerm QN] getNet]
  }
  foreach buffer $stale {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }
  set leaves [llength [lsort -unique [lmap inst $order {leaf_of $inst}]]]
  puts "scan: chain $chain of [llength $order] flops ordered over $leaves clock leaves"
  incr reordered
}
if {$reordered != 9} {
  utl::error FLW 922 "$reordered top scan chains reordered, 9 expected"
}
puts "scan: $removed buffers of the old shift links removed"

# timing against the built tree
# The port delays count from the mean clock arrival at the registers, so the
# constraints are read again once the tree stands.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] partition_clock.tcl]
tlsu_align_partition_clock {estimate_parasitics -placement}
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency

# Setup is repaired first, then hold with the kit's HB delay cells, which the
# platform bars and which take about half as many cells as buffers for the
# 100 ps or so that the inputs need at the fast corner.
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -hold -max_buffer_percent 40
set_dont_use [get_lib_cells */HB*]
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

# partition clock pins, to compare with the register latency above
foreach pin [get_pins u_part*/clk_core] {
  report_arrival -scene slow $pin
}
