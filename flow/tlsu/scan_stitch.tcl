set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by clock
# Registers behind a clock gate belong to the gate's clock. A flop must be on exactly
# one of the two clocks.
set clock_of {}
foreach clock {clk_core pclk} {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[dict exists $clock_of $inst]} {
            error "scan: [$inst getName] is clocked by both clk_core and pclk"
        }
        dict set clock_of $inst $clock
    }
}
set groups {clk_core {} pclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $clock_of $inst]} {
        error "scan: [$inst getName] is clocked by neither clk_core nor pclk"
    }
    lassign [$inst getLocation] x y
    dict lappend groups [dict get $clock_of $inst] [list $x $y $inst]
}

# chains by strips
# The flops of a clock are cut by x into two strips per chain, west to east. A chain
# runs up its first strip and down its second, so that both of its ends lie near the
# south edge, where the scan pins are.
proc chains_by_strips {flops chain_count} {
    set flops [lsort -integer -index 0 $flops]
    set strip_count [expr {2 * $chain_count}]
    if {[llength $flops] < $strip_count} {
        error "scan: [llength $flops] scan flops for $chain_count chains"
    }
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set order {}
        foreach strip [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
            set first [expr {$strip * [llength $flops] / $strip_count}]
            set last [expr {($strip + 1) * [llength $flops] / $strip_count - 1}]
            set members [lsort -integer -index 1 [lrange $flops $first $last]]
            if {$strip % 2 == 1} {
                set members [lreverse $members]
            }
            lappend order {*}[lmap member $members {lindex $member 2}]
        }
        lappend chains $order
    }
    return $chains
}

set chains [concat [chains_by_strips [dict get $groups clk_core] 8] [chains_by_strips [dict get $groups pclk] 1]]
set first_chain 32
if {$first_chain + [llength $chains] != [llength [get_ports scan_in*]]} {
    error "scan: [llength $chains] top chains from $first_chain do not fill [llength [get_ports scan_in*]] scan inputs"
}

# no chain ends on a synchronizer
# A first stage that drove a scan output would be read outside its synchronizer, so
# the last two flops trade places where the last one is a first stage.
set first_stage {*.first_stage*}
set checked {}
foreach order $chains {
    if {[string match $first_stage [[lindex $order end] getName]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    if {[string match $first_stage [[lindex $order end] getName]]} {
        error "scan: chain ends on [[lindex $order end] getName]"
    }
    lappend checked $order
}
set chains $checked

# scan ports at the chain ends
# The pin placer set the top's scan ports before the chains existed. Each moves to
# the free M5 track on the south edge nearest the chain's first or last flop,
# with one free track to the next pin.
set m5_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
set die_bottom [[$block getDieArea] yMin]
set track_step [lindex [$m5_grid getGridX] 1]
set track_step [expr {$track_step - [lindex [$m5_grid getGridX] 0]}]
set track_origin [lindex [$m5_grid getGridX] 0]
set moved_ports {}
for {set chain $first_chain} {$chain < $first_chain + [llength $chains]} {incr chain} {
    lappend moved_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_taken {}
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $moved_ports [$bterm getName]] >= 0} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box yMin] == $die_bottom} {
            lappend south_taken [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
proc place_south_port {name x taken_name track_step track_origin dbu} {
    upvar 1 $taken_name south_taken
    set track [expr {round(double($x - $track_origin) / $track_step)}]
    for {set tries 0} {$tries < 400} {incr tries} {
        foreach candidate [list [expr {$track + $tries}] [expr {$track - $tries}]] {
            set candidate_x [expr {$track_origin + $candidate * $track_step}]
            set free 1
            foreach taken $south_taken {
                if {abs($taken - $candidate_x) < 2 * $track_step} {
                    set free 0
                    break
                }
            }
            if {$free} {
                place_pin -pin_name $name -layer M5 -location [list [expr {$candidate_x / double($dbu)}] 0.042] \
                    -pin_size {0.024 0.084}
                lappend south_taken $candidate_x
                return
            }
        }
    }
    error "scan: no free south track for $name"
}
set chain $first_chain
foreach order $chains {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] inst [list [lindex $order 0] [lindex $order end]] {
        place_south_port $name [lindex [$inst getLocation] 0] south_taken $track_step $track_origin $dbu
    }
    incr chain
}

# The cells that the buses hook placed by hand, the return registers among them, are
# under dont_touch, which also bars new connections to them. It is lifted for the
# stitch and the scan_en tree, and set again at the end.
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
}

# stitch
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set core_bottom [[$block getCoreArea] yMin]
set chain $first_chain
foreach order $chains {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in${chain}_net"]
        $input connect $previous
    }
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
            $output connect $previous
        }
    }

    # the scan output takes the chain's last flop in place of its tie cell, behind the
    # port buffer if placement has put one there
    set load [$block findBTerm "scan_out\[$chain\]"]
    set tied [$load getNet]
    set driver [$tied getFirstOutput]
    while {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set load [[$driver getInst] findITerm A]
        set tied [$load getNet]
        set driver [$tied getFirstOutput]
    }
    $load disconnect
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
        if {$driver ne "NULL"} {
            odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $tied
    }

    # The output is ANDed with scan_en, like those of the partition chains, so that it
    # stays 0 in functional mode.
    set gate [odb::dbInst_create $block $and_master scan_out${chain}_gate]
    set gated [odb::dbNet_create $block scan_out${chain}_gated]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[[lindex $order 0] findITerm SE] getNet]
    [$gate findITerm Y] connect $gated
    $load connect $gated
    set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    $gate setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] $core_bottom
    $gate setPlacementStatus PLACED

    # buffers at both scan ports, which placement left out while they were unused
    set input_net [[[$block findBTerm "scan_in\[$chain\]"] getNet] getName]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $input_net] \
        -buffer_name scan_in${chain}_buffer -net_name scan_in${chain}_buffered
    set output_driver [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$output_driver getMaster] getName]]} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports "scan_out\[$chain\]"] \
            -buffer_name scan_out${chain}_buffer -net_name scan_out${chain}_buffered
    }
    puts "scan: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    incr chain
}

# scan_en tree
# The enable is held by case analysis in functional timing, so repair may leave it
# alone. Every net of its tree with more than 32 loads has them cut by place into
# groups of 24, each behind a buffer at the group's centre, until it has 32 or fewer.
# The partitions' scan_en pins are loads like any other.
proc split_by_place {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set loads [lsort -integer -index $index $loads]
    set half [expr {[llength $loads] / 2}]
    concat [split_by_place [lrange $loads 0 $half-1] $size] [split_by_place [lrange $loads $half end] $size]
}

# a buffer whose centre would fall on a partition goes to the partition's nearest edge
set partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc clear_of_partitions {x y boxes margin} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x > $left - $margin && $x < $right + $margin && $y > $bottom - $margin && $y < $top + $margin} {
            set moves [list [list [expr {$left - $margin}] $y [expr {$x - $left}]] \
                [list [expr {$right + $margin}] $y [expr {$right - $x}]] \
                [list $x [expr {$bottom - $margin}] [expr {$y - $bottom}]] \
                [list $x [expr {$top + $margin}] [expr {$top - $y}]]]
            lassign [lindex [lsort -integer -index 2 $moves] 0] x y
        }
    }
    return [list $x $y]
}

set tree [list [[$block findBTerm scan_en] getNet]]
set added 0
for {set index 0} {$index < [llength $tree]} {incr index} {
    set net [lindex $tree $index]
    while {1} {
        set loads {}
        foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            set iterm [sta::sta_to_db_pin $pin]
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend loads [list $x $y $pin]
        }
        if {[llength $loads] <= 32} {
            break
        }
        foreach members [split_by_place $loads 24] {
            set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
            lassign [clear_of_partitions $x $y $partition_boxes $dbu] x y
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [lmap member $members {lindex $member 2}] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name scan_en_tree$added -net_name scan_en_tree$added
            incr added
        }
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [$master getName]]} {
            lappend tree [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}
puts "scan: scan_en tree of [llength $tree] nets, $added buffers added here"

# port buffers
# Placement's port buffering passed by the scan outputs that the pin step placed
# by hand and one store acknowledgement input (top run 24). Each signal port whose
# net still meets logic gets its buffer here.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || $name in {clk_core pclk}} {
        continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {$buffered || [llength [$net getITerms]] == 0} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
            -buffer_name port_buffer$port_buffers -net_name port_buffered$port_buffers
    } else {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports $name] \
            -buffer_name port_buffer$port_buffers -net_name port_buffered$port_buffers
    }
    incr port_buffers
}
puts "scan: $port_buffers ports given a buffer"

foreach inst $held {
    $inst setDoNotTouch 1
}
puts "scan: dont_touch lifted and set again on [llength $held] instances"
