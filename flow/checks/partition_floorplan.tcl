set platform $::env(FLOW_HOME)/platforms/asap7
set misses 0

proc miss {text} {
    global misses
    puts "MISS $text"
    incr misses
}

foreach name {DEF_FILE FLOW_CONFIG} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "MISS no readable $name"
        exit 2
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

# routing layers in the flow's settings
set handle [open $::env(FLOW_CONFIG) r]
set config [read $handle]
close $handle
foreach {variable wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M6} {
    if {![regexp -line "^export $variable\\s*=\\s*(\\S+)" $config -> value] || $value ne $wanted} {
        miss "$variable is not $wanted in the flow settings"
    }
}

# macros: eight banks, two columns back to back in the middle, pins facing out
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_64x256"} {
        miss "withdrawn macro [$inst getName]"
    }
    if {$master eq "fakeregfile_128x64"} {
        lappend banks $inst
    }
}
if {[llength $banks] != 8} {
    miss "[llength $banks] fakeregfile_128x64, 8 expected"
}
set west {}
set east {}
foreach inst $banks {
    set box [$inst getBBox]
    switch [$inst getOrient] {
        R0 { lappend west [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        MY { lappend east [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        default { miss "[$inst getName] is [$inst getOrient], R0 or MY expected" }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        miss "[$inst getName] is not fixed"
    }
}
if {[llength $west] != 4 || [llength $east] != 4} {
    miss "[llength $west] banks in R0 and [llength $east] in MY, four each expected"
} else {
    set west_x [lsort -unique [lmap box $west {lindex $box 0}]]
    set east_x [lsort -unique [lmap box $east {lindex $box 0}]]
    set west_right [lsort -unique [lmap box $west {lindex $box 2}]]
    if {[llength $west_x] != 1 || [llength $east_x] != 1} {
        miss "the banks do not stand in two columns"
    } elseif {$west_right != $east_x} {
        miss "the columns are not back to back"
    }
    set stack_low [tcl::mathfunc::min {*}[lmap box [concat $west $east] {lindex $box 1}]]
    set stack_high [tcl::mathfunc::max {*}[lmap box [concat $west $east] {lindex $box 3}]]
    set stack_left [lindex $west_x 0]
    set stack_right [tcl::mathfunc::max {*}[lmap box $east {lindex $box 2}]]
    set middle [expr {($stack_left + $stack_right) / 2.0}]
    if {abs($middle - [$die xMax] / 2.0) > $dbu || abs(($stack_low + $stack_high) / 2.0 - [$die yMax] / 2.0) > 3 * $dbu} {
        miss "the array is not in the middle of the partition"
    }

    # escape channels on the pin faces and keep-outs above and below
    set channel [expr {round(5.0 * $dbu)}]
    set keepout [expr {round(1.08 * $dbu)}]
    set zone [list [expr {$stack_left - $channel}] [expr {$stack_low - $keepout}] \
        [expr {$stack_right + $channel}] [expr {$stack_high + $keepout}]]
    set inside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] > [lindex $zone 0] && [$box xMin] < [lindex $zone 2] &&
            [$box yMax] > [lindex $zone 1] && [$box yMin] < [lindex $zone 3]} {
            incr inside
        }
    }
    if {$inside > 0} {
        miss "$inside cells inside the escape channels or keep-outs of the array"
    }
}

# utilization: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
if {$utilization < 48.0 || $utilization > 58.0} {
    miss [format "utilization %.1f%%, 48 to 58%% expected after a start at 50%%" $utilization]
}

# pins: sides, layers and the reserved M6 tracks
set m6 [$tech findLayer M6]
set track_y [[$block findTrackGrid $m6] getGridY]
set phase 0
set track_index {}
foreach y $track_y {
    dict set track_index $y [dict size $track_index]
}
proc reserved_track {box} {
    global track_index phase
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    expr {[dict exists $track_index $y] && [dict get $track_index $y] % 2 == $phase}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M6"} {
                    miss "$name has a pin on [[$box getTechLayer] getName]"
                } elseif {[reserved_track $box]} {
                    miss "$name strap on a reserved track at y [um [$box yMin]]"
                }
            }
        }
        continue
    }
    set direction [$bterm getIoType]
    if {[string match ret_* $name] && $direction eq "INPUT" || [string match wr_* $name]} {
        set side [expr {[string match ret_* $name] || [string match wr_in_* $name] ? "west" : "east"}]
        set layer M6
    } elseif {$name eq "clk_core"} {
        set side south
        set layer M5
    } else {
        set side north
        set layer M5
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        miss "$name has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set found [[$box getTechLayer] getName]
    set edges {}
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    if {$found ne $layer || $side ni $edges} {
        miss "$name is on $found at the [join $edges /] edge, $layer at the $side edge expected"
    }
    if {$layer eq "M6" && ![reserved_track $box]} {
        miss "$name is not on a reserved M6 track"
    }
}

# reserved tracks blocked for the partition's own wires
set blocked 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
        incr blocked
    }
}
set reserved [expr {([llength $track_y] + 1) / 2}]
if {$blocked != $reserved} {
    miss "$blocked M6 obstructions for $reserved reserved tracks"
}

# scan: every flop a scan flop, four chains from scan_in to scan_out
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
        incr scan_flops
    } elseif {[string match DFF* [$master getName]]} {
        miss "[$inst getName] is not a scan flop"
    }
}
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
if {$chain_count != 4} {
    miss "$chain_count scan inputs, 4 chains expected"
}

# each chain is walked back from its scan output, through buffers and scan inputs
set chained 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set started 0
    while {$length <= $scan_flops} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$chain\]"] >= 0} {
            set started 1
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match BUF* $cell]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match SDFH* $cell]} {
            incr length
            set net [[$inst findITerm SI] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} break
    }
    if {!$started} {
        miss "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    }
    lappend lengths $length
    incr chained $length
}
if {$chained != $scan_flops} {
    miss "$chained of $scan_flops scan flops on the chains"
}

set enable [[$block findBTerm scan_en] getNet]
if {[llength [$enable getITerms]] > 16} {
    miss "scan_en drives [llength [$enable getITerms]] pins with no buffer tree"
}

puts [format "partition: utilization %.1f%%, %d banks, %d scan flops on chains of %s, %d reserved tracks blocked" \
    $utilization [llength $banks] $scan_flops [join $lengths /] $blocked]
if {$misses > 0} {
    puts "partition floorplan check: $misses misses"
    exit 1
}
puts "partition floorplan check: pass"
exit 0
