set failures 0
proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

foreach name {TOP_DEF TOP_LEFS TOP_CONFIG} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(TOP_LEFS) $::env(TOP_DEF) $::env(TOP_CONFIG)] {
  if {![file readable $file]} {
    puts "FAIL setup: cannot read $file"
    exit 1
  }
}

foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# flow settings
set settings {}
set handle [open $::env(TOP_CONFIG)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle

set max_channel 12.0
set strip_ranges {west {27.0 33.0} east {27.0 33.0} north {57.0 63.0} south {57.0 63.0}}
set max_cell_utilization 0.50

# scan: 41 chains, the top's own 32 to 40 from port to port through scan flops
set scan_inputs [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set scan_outputs [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*}]]
verdict [expr {$scan_inputs == 41 && $scan_outputs == 41}] scan/ports \
  "$scan_inputs scan inputs and $scan_outputs scan outputs, 41 chains expected"

# scan_en and its buffer tree
set enable_nets {}
set widest 0
set port_loads 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $enable_nets $net]} {
    continue
  }
  dict set enable_nets $net 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  if {[$net getBTerms] ne {}} {
    set port_loads $loads
  }
  set widest [expr {max($widest, $loads)}]
}
# The stitch leaves at most 32 loads on a net of the tree, and the repairs after it
# regroup some of them.
verdict [expr {$port_loads <= 16 && $widest <= 64}] scan/enable_tree \
  "[dict size $enable_nets] nets, $port_loads loads on the port's net (16 allowed), at most $widest on one (64 allowed)"

# the clock port behind a clock pin, through buffers, inverters and clock gates
set clock_roots {}
proc clock_root {net} {
  global clock_roots
  set start $net
  while {![dict exists $clock_roots $net]} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      dict set clock_roots $net [[lindex $ports 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      dict set clock_roots $net none
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $cell]} {
      set input [$inst findITerm A]
    } elseif {[string match ICG* $cell]} {
      set input [$inst findITerm CLK]
    } else {
      dict set clock_roots $net "[$inst getName] ($cell)"
      break
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      dict set clock_roots $start none
      return none
    }
  }
  set root [dict get $clock_roots $net]
  dict set clock_roots $start $root
  return $root
}

# each chain is walked back from its scan output, through buffers, inverters, gates
# that scan_en holds open and scan flops from QN to SI
set first_stage {*.first_stage*}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set core_lengths {}
for {set chain 32} {$chain <= 40} {incr chain} {
  set expected_clock [expr {$chain == 40 ? "pclk" : "clk_core"}]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set last ""
  set clocks {}
  set problem ""
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "an open net"
      break
    }
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {"scan_in\[$chain\]" in $ports} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set problem "[$net getName], which no cell drives"
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match AND* $cell]} {
      set open {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $enable_nets [$iterm getNet]]} {
          lappend open $iterm
        }
      }
      if {[llength $open] != 1} {
        set problem "[$inst getName] ($cell), which scan_en does not hold open"
        break
      }
      set net [[lindex $open 0] getNet]
    } elseif {[string match SDFH* $cell]} {
      if {$length == 0} {
        set last [$inst getName]
      }
      incr length
      dict incr clocks [clock_root [[$inst findITerm CLK] getNet]]
      set net [[$inst findITerm SI] getNet]
    } else {
      set problem "[$inst getName] ($cell)"
      break
    }
    if {$length > $scan_flops} {
      set problem "a loop"
    }
  }
  incr chained $length
  if {$chain < 40} {
    lappend core_lengths $length
  }
  if {$problem ne ""} {
    verdict 0 scan/chain$chain "walked back from scan_out\[$chain\] over $length scan flops to $problem"
    continue
  }
  set ends_well [expr {$length > 0 && ![string match $first_stage $last]}]
  set one_clock [expr {[dict keys $clocks] eq [list $expected_clock]}]
  verdict [expr {$ends_well && $one_clock}] scan/chain$chain \
    "$length scan flops from scan_in\[$chain\], clocks [dict keys $clocks] ($expected_clock expected), last $last"
}
verdict [expr {$chained == $scan_flops}] scan/flops "$chained of $scan_flops scan flops on chains 32 to 40"
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict [expr {$spread <= 2}] scan/balance "clk_core chains of [join $core_lengths /] scan flops, at most 2 apart"

# partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tlsu_part"} {
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
      set index [$inst getName]
    }
    dict set partitions $index $inst
  }
}
set indexes [lsort -integer -unique [dict keys $partitions]]
verdict [expr {$indexes eq {0 1 2 3 4 5 6 7}}] partitions \
  "[dict size $partitions] instances of tlsu_part, indexes $indexes"
if {$indexes ne {0 1 2 3 4 5 6 7}} {
  puts "FAIL top_floorplan: $failures checks failed"
  exit 1
}

set master [[dict get $partitions 0] getMaster]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
foreach index $indexes {
  set inst [dict get $partitions $index]
  set box [$inst getBBox]
  dict set left $index [microns [$box xMin]]
  dict set right $index [microns [$box xMax]]
  dict set bottom $index [microns [$box yMin]]
  dict set top $index [microns [$box yMax]]
  set expected [expr {$index < 4 ? "R0" : "MX"}]
  verdict [expr {[$inst getOrient] eq $expected && [$inst isFixed]}] orientation/u_part$index \
    "[$inst getOrient], [$inst getPlacementStatus], expected $expected and fixed"
}

# rows and columns
for {set column 0} {$column < 4} {incr column} {
  set north $column
  set south [expr {$column + 4}]
  verdict [expr {abs([dict get $left $north] - [dict get $left $south]) < 0.001}] column/$column \
    "u_part$north at x [dict get $left $north], u_part$south at x [dict get $left $south]"
}
foreach row {{0 1 2 3} {4 5 6 7}} {
  set first [lindex $row 0]
  foreach index [lrange $row 1 end] {
    verdict [expr {abs([dict get $bottom $index] - [dict get $bottom $first]) < 0.001}] row/u_part$index \
      "y [dict get $bottom $index] against [dict get $bottom $first]"
  }
}

# channels
foreach row {{0 1 2 3} {4 5 6 7}} {
  foreach west [lrange $row 0 2] east [lrange $row 1 3] {
    set gap [expr {[dict get $left $east] - [dict get $right $west]}]
    verdict [expr {$gap > 0 && $gap <= $max_channel + 0.0005}] channel/u_part$west-u_part$east \
      [format "%.3f um, at most %.1f" $gap $max_channel]
  }
}
foreach column {0 1 2 3} {
  set south [expr {$column + 4}]
  set gap [expr {[dict get $bottom $column] - [dict get $top $south]}]
  verdict [expr {$gap > 0 && $gap <= $max_channel + 0.0005}] channel/central/$column \
    [format "%.3f um, at most %.1f" $gap $max_channel]
}

# strips
set die [$block getDieArea]
set die_left [microns [$die xMin]]
set die_right [microns [$die xMax]]
set die_bottom [microns [$die yMin]]
set die_top [microns [$die yMax]]
set strips [dict create \
  west [expr {[dict get $left 0] - $die_left}] \
  east [expr {$die_right - [dict get $right 3]}] \
  north [expr {$die_top - [dict get $top 0]}] \
  south [expr {[dict get $bottom 4] - $die_bottom}]]
dict for {side size} $strips {
  lassign [dict get $strip_ranges $side] strip_least strip_most
  verdict [expr {$size >= $strip_least && $size <= $strip_most}] strip/$side \
    [format "%.3f um, within %.0f to %.0f" $size $strip_least $strip_most]
}

# the MX row keeps the partition's M6 and M5 tracks on the top's tracks
proc track_grid {block layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return {}
  }
  set x [$grid getGridPatternX 0]
  set y [$grid getGridPatternY 0]
  return [list [lindex $x 0] [lindex $x 2] [lindex $y 0] [lindex $y 2]]
}
set m6 [track_grid $block M6]
set m5 [track_grid $block M5]
if {$m6 eq {} || $m5 eq {}} {
  verdict 0 tracks "no M5 or M6 track grid in the layout"
} else {
  lassign $m6 -> -> m6_origin m6_pitch
  lassign $m5 m5_origin m5_pitch
  # the partition's own tracks start 16 nm (M6) and 12 nm (M5) from its edge
  foreach index $indexes {
    set inst [dict get $partitions $index]
    set box [$inst getBBox]
    if {$index < 4} {
      set track [expr {[$box yMin] + 16}]
    } else {
      set track [expr {[$box yMax] - 16}]
    }
    set m6_error [expr {($track - $m6_origin) % $m6_pitch}]
    set m5_error [expr {([$box xMin] + 12 - $m5_origin) % $m5_pitch}]
    verdict [expr {$m6_error == 0 && $m5_error == 0}] tracks/u_part$index \
      "M6 off by $m6_error dbu, M5 off by $m5_error dbu"
  }
}

# pin sides
set sides {
  west  {l1d_*}
  east  {trf_*}
  north {core_* sb_* clk_core rst_core_n}
  south {apb_* pclk scan_*}
}
set die_middle [expr {($die_left + $die_right) / 2}]
set wrong {}
set unplaced {}
set counts {west 0 east 0 north 0 south 0}
set pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  dict incr pin_layers $layer
  set side ""
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  }
  if {$side ne ""} {
    dict incr counts $side
  }
  if {$side ne $expected} {
    lappend wrong "$name on '$side', expected '$expected'"
  }
  if {$name eq "clk_core"} {
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    verdict [expr {$side eq "north" && abs($x - $die_middle) <= 10.0}] pins/clk_core \
      [format "%s edge at x %.3f, middle %.3f" $side $x $die_middle]
  }
}
verdict [expr {[llength $unplaced] == 0}] pins/placed "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
verdict [expr {[llength $wrong] == 0}] pins/sides "counts $counts, [llength $wrong] on a wrong side [lrange $wrong 0 4]"

# routing layers
proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}
set lowest [dict get $settings MIN_ROUTING_LAYER]
set highest [dict get $settings MAX_ROUTING_LAYER]
verdict [expr {$lowest eq "M2" && $highest eq "M7"}] layers/settings "signal layers $lowest to $highest, planned M2 to M7"
set outside {}
dict for {layer count} $pin_layers {
  if {[layer_number $layer] < [layer_number $lowest] || [layer_number $layer] > [layer_number $highest]} {
    lappend outside "$count on $layer"
  }
}
verdict [expr {[llength $outside] == 0}] layers/pins "pins by layer $pin_layers"

set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [layer_number $highest]} {
        incr high_signal
      }
    }
  }
  foreach swire [$net getSWires] {
    incr high_signal
  }
}
verdict [expr {$high_signal == 0}] layers/signal "$high_signal signal shapes above $highest or as special wires"

set supply_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set supply_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
set grid_top [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}]
verdict $grid_top layers/grid "supply layers [lsort [dict keys $supply_layers]], M8 and M9 needed"

# utilization
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set partition_area [expr {8 * $width * $height}]
set cell_area 0.0
set overlaps 0
set unplaced_cells 0
foreach inst [$block getInsts] {
  set inst_master [$inst getMaster]
  if {[$inst_master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$inst_master getWidth]] * [microns [$inst_master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced_cells
    continue
  }
  set box [$inst getBBox]
  foreach index $indexes {
    set macro_box [[dict get $partitions $index] getBBox]
    if {[$box xMax] > [$macro_box xMin] && [$box xMin] < [$macro_box xMax] &&
        [$box yMax] > [$macro_box yMin] && [$box yMin] < [$macro_box yMax]} {
      incr overlaps
    }
  }
}
set free_area [expr {$core_area - $partition_area}]
set cell_utilization [expr {$cell_area / $free_area}]
set total_utilization [expr {($cell_area + $partition_area) / $core_area}]
verdict [expr {$unplaced_cells == 0 && $overlaps == 0}] placement "$unplaced_cells unplaced cells, $overlaps over a partition"
verdict [expr {$cell_utilization <= $max_cell_utilization}] utilization \
  [format "cells %.0f um2 over %.0f um2 beside the partitions: %.1f%% (at most %.0f%%), with partitions %.1f%% of the core" \
    $cell_area $free_area [expr {100 * $cell_utilization}] [expr {100 * $max_cell_utilization}] [expr {100 * $total_utilization}]]

if {$failures > 0} {
  puts "FAIL top_floorplan: $failures checks failed"
  exit 1
}
puts "PASS top_floorplan"
