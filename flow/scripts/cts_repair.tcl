set block [ord::get_db_block]

# leaf nets of the register tree
# A leaf is a clock net that drives register clock pins from a buffer or inverter,
# with no clock gate between it and the clock port.
proc behind_gate {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            return 1
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            return 0
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    error "cts: clock path deeper than 64 cells at [$net getName]"
}

set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] || [behind_gate $net]} {
        continue
    }
    dict set leaves [$net getName] [list $net {*}[[$driver getInst] getLocation]]
}
if {![dict size $leaves]} {
    error "cts: no leaf net of the register tree found"
}

# array clock pins onto the register tree
# A bank clock pin loads as much as 50 register clock pins, so each bank gets a
# buffer of its own beside its pins, fed from the net above the nearest leaf
# buffer. The bank is then clocked with the registers around it.
set dbu [$block getDbUnitsPerMicron]
set die_height [[$block getDieArea] dy]
set core_straps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > $die_height / 2} {
            lappend core_straps [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set banks {}
foreach pin $::macro_clock_pins {
    lassign $pin inst name
    dict lappend banks [$inst getName] [$inst findITerm $name]
}
set bank_index 0
set parents {}
dict for {bank iterms} $banks {
    set box [[lindex $iterms 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    dict for {leaf_name leaf} $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    dict set parents [$parent getName] $parent
    foreach iterm $iterms {
        $iterm connect $parent
    }

    # the buffer stands on the first core strap past the escape channel
    # A buffer this size at the end of a row beside the channel drew its supply
    # through 4 um of rail, a local drop of 5 mV.
    set macro_box [[$block findInst $bank] getBBox]
    set side [expr {$x <= ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
    set channel_edge [expr {$x + $side * round(5.0 * $dbu)}]
    set strap ""
    foreach candidate $core_straps {
        if {($candidate - $channel_edge) * $side > 0 &&
            ($strap eq "" || abs($candidate - $channel_edge) < abs($strap - $channel_edge))} {
            set strap $candidate
        }
    }
    if {$strap eq ""} {
        error "cts: no core M5 strap past the channel of $bank"
    }
    set buffer_x [expr {$strap / double($dbu)}]
    set load_pins [lmap iterm $iterms {get_pins "$bank/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $load_pins \
        -location [list $buffer_x [expr {$y / double($dbu)}]] \
        -buffer_name bank_clock_buffer$bank_index -net_name bank_clock$bank_index
    puts "cts: $bank clocked from [$parent getName] through bank_clock_buffer$bank_index"
    incr bank_index
}

# drivers of the nets that took bank buffers
# The tree sized these drivers for their own leaves. Three bank buffers on one
# BUFx3 gave its net a 130 ps slew at SS and put the port registers below it
# 65 ps after the mean arrival, so a weak driver is raised to the bank buffer's size.
set stronger {BUF BUFx12f_ASAP7_75t_R INV INVx13_ASAP7_75t_R}
dict for {name parent} $parents {
    set driver [[$parent getFirstOutput] getInst]
    set cell [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV)x([0-9]+)} $cell -> kind strength] && $strength < 12} {
        replace_cell [$driver getName] [dict get $stronger $kind]
        puts "cts: [$driver getName] raised from $cell to [dict get $stronger $kind] for the bank buffers on $name"
    }
}

# timing against the built tree
# The port delays count from the mean clock arrival, so the constraints are read
# again now that the tree stands. scan_en is left free for the repairs, which then
# also pad the hold of the scan chains that sign-off times in shift mode.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PART_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The port and array inputs ask for about 5,000 hold buffers, more than the
# default cap of a fifth of the cells, which would stop hold repair part way.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
