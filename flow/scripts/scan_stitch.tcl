set block [ord::get_db_block]
set chain_count [llength [get_ports scan_in*]]

# scan flops by place
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
if {[llength $flops] < $chain_count} {
    error "scan: [llength $flops] scan flops for $chain_count chains"
}

# chains by strips
# The flops are cut by x into two strips per chain. A chain runs down its first strip
# and up its second, so that both of its ends lie near the north edge, where the scan
# pins are.
set flops [lsort -integer -index 0 $flops]
set strip_count [expr {2 * $chain_count}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order {}
    foreach strip [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
        set first [expr {$strip * [llength $flops] / $strip_count}]
        set last [expr {($strip + 1) * [llength $flops] / $strip_count - 1}]
        set members [lsort -integer -index 1 [lrange $flops $first $last]]
        if {$strip % 2 == 0} {
            set members [lreverse $members]
        }
        lappend order {*}[lmap member $members {lindex $member 2}]
    }
    lappend chains $order
}

# no chain ends on a synchronizer
# A first stage that drove a scan output would be read outside its synchronizer, so
# the last two flops trade places where the last one belongs to a synchronizer.
set synchronizer {*sync*}
set checked {}
foreach order $chains {
    if {[string match -nocase $synchronizer [[lindex $order end] getName]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    if {[string match -nocase $synchronizer [[lindex $order end] getName]]} {
        error "scan: chain ends on [[lindex $order end] getName]"
    }
    lappend checked $order
}
set chains $checked

# stitch
set chain 0
foreach order $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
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
    $load connect $previous
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
        if {$driver ne "NULL"} {
            odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $tied
    }

    # buffers at both scan ports, which placement left out while they were constant
    set input [[[$block findBTerm "scan_in\[$chain\]"] getNet] getName]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $input] \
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

set dbu [$block getDbUnitsPerMicron]
set tree [list [[$block findBTerm scan_en] getNet]]
set added 0
for {set index 0} {$index < [llength $tree]} {incr index} {
    set net [lindex $tree $index]
    while {1} {
        set loads {}
        foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
            lappend loads [list $x $y $pin]
        }
        if {[llength $loads] <= 32} {
            break
        }
        foreach members [split_by_place $loads 24] {
            set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members] / double($dbu)}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members] / double($dbu)}]
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [lmap member $members {lindex $member 2}] \
                -location [list $x $y] -buffer_name scan_en_tree$added -net_name scan_en_tree$added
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
