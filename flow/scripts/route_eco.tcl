set results $::env(RESULTS_DIR)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $results/5_2_route.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# routed wires as sign-off reads them
# The timer takes the extraction through SPEF, as sign-off does. Handed over
# straight from the extractor, the wires carried only part of their load.
define_process_corner -ext_model_index 0 X
proc read_routed_wires {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $name.spef
    read_spef $name.spef
}
proc report_slack {when} {
    scan_en_free
    set slew_pins [sta::max_slew_violation_count]
    set slew_slack [sta::max_slew_check_slack_limit]
    scan_en_held
    puts [format "eco: %s setup_wns_ps %.1f hold_wns_ps slow %.1f fast %.1f slew_pins_over %d slew_slack_pct %.1f" $when \
        [sta::worst_slack -max] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast] \
        $slew_pins [expr {100 * $slew_slack}]]
    return $slew_slack
}
# Under the case analysis the scan_en tree carries no transition, so its slew
# is read and repaired with the port free (top run 26: 60 scan enables at up
# to 401 ps on extracted wires).
proc scan_en_free {} {
    if {$::scan_en_case} {
        unset_case_analysis [get_ports scan_en]
    }
}
proc scan_en_held {} {
    if {$::scan_en_case} {
        set_case_analysis 0 [get_ports scan_en]
    }
}
set ::scan_en_case 0
# The extractor refuses a layout with shorts. Where the router left a few,
# they are routed again first (top run 25: three violations, two shorts).
if {[catch {read_routed_wires $results/5_2_route_eco_before} message]} {
    puts "eco: extraction refused ($message); the router's violations are routed again"
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_pre_drc.rpt -verbose 1
    read_routed_wires $results/5_2_route_eco_before
}

# constraints against the routed tree
# A partition leaves scan_en free, as its layout steps do, so that shift paths get
# hold repair. The top's scan_en tree is built for the 10 ns shift period, and
# timed against the 909 ps clock it read -8.3 ns over its 67,000 scan enables
# (top run 25), so the top keeps the case analysis of its constraints.
set ::clock_tree_built 1
if {[info exists ::env(PART_SDC_FILE)]} {
    read_sdc $::env(PART_SDC_FILE)
} else {
    read_sdc $::env(TOP_SDC_FILE)
}
# the constraint files leave the clocks ideal
set_propagated_clock [all_clocks]
if {[info exists ::env(ECO_FREE_SCAN_EN)] && $::env(ECO_FREE_SCAN_EN)} {
    unset_case_analysis [get_ports scan_en]
} else {
    set ::scan_en_case 1
}
set slew_slack [report_slack before]

# hold cells that the routed wires no longer need
# The hold repairs after the tree and on global routes read a tree that arrives
# later at the gated store registers than it does on the routed wires, and put
# their cells on the segments that the long paths into the same registers
# share (top run 27: 157 ps of hold slack left at FF on the worst setup path,
# behind 163 ps of hold cells). A hold cell on a path near a setup miss is taken
# out, endpoint side first, where the hold slack through it at each corner
# exceeds an upper bound of its delay there and the margin.
proc worst_slack_of {paths} {
    set worst 1e6
    foreach path $paths {
        set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
    return $worst
}
proc hold_cell_delay_bound {master corner} {
    set bounds {slow {HB1 60 HB2 95 HB3 125 HB4 145 BUF 45} fast {HB1 22 HB2 32 HB3 42 HB4 62 BUF 20}}
    foreach {prefix bound} [dict get $bounds $corner] {
        if {[string match $prefix* $master]} {
            return $bound
        }
    }
    return -1
}
proc hold_slack_through {pin corner} {
    return [worst_slack_of [find_timing_paths -path_delay min -corner $corner -through $pin]]
}
proc recover_hold_cells {setup_bound margin} {
    set candidates {}
    foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                     -slack_max $setup_bound] {
        foreach pin [[$end path] pins] {
            set inst [$pin instance]
            if {$inst eq "NULL" || ![$pin is_driver]} {
                continue
            }
            set name [get_full_name $inst]
            if {![string match hold* $name] || [lsearch -exact $candidates $name] >= 0} {
                continue
            }
            lappend candidates $name
        }
    }
    set removed 0
    foreach name $candidates {
        set inst [get_cells -quiet $name]
        if {[llength $inst] != 1} {
            continue
        }
        set master [get_property $inst ref_name]
        set output [get_pins $name/Y]
        set keep 0
        foreach corner {slow fast} {
            set bound [hold_cell_delay_bound $master $corner]
            if {$bound < 0 || [hold_slack_through $output $corner] - $bound < $margin} {
                set keep 1
                break
            }
        }
        if {!$keep} {
            remove_buffers $inst
            incr removed
        }
    }
    puts "eco: hold cells on paths within $setup_bound ps of a setup miss: [llength $candidates], removed $removed"
    return $removed
}

# capture clocks moved later by a buffer at the register
# The tree reaches some registers up to 100 ps before the registers that feed
# them (top run 27: u_tile.new_ready_kept at 526 ps behind a launch at 628 ps),
# and no sizing makes up a miss of that kind. A register or clock gate that
# misses setup gets buffers in front of its clock pin, one at a time, while the
# paths launched behind that pin and the hold paths into it keep the margin at
# each corner.
# the registers that a clock gate reaches through clock buffers and gates
proc clocked_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[$load findITerm GCLK] ne "NULL"} {
                if {$pin eq "CLK"} {
                    lappend nets [[$load findITerm GCLK] getNet]
                }
            } elseif {$pin eq "CLK"} {
                lappend registers [$load getName]
            } elseif {$pin eq "A" && [$load findITerm Y] ne "NULL"} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    return $registers
}
proc clock_room {registers data} {
    set pins [concat [get_pins -quiet [lmap name $registers {string cat $name /D}]] [list $data]]
    set room [worst_slack_of [find_timing_paths -path_delay max -from [get_cells $registers]]]
    foreach corner {slow fast} {
        set room [expr {min($room, [worst_slack_of [find_timing_paths -path_delay min -corner $corner -to $pins]])}]
    }
    return $room
}
proc drop_clock_buffer {buffer clock} {
    set block [ord::get_db_block]
    set inst [$block findInst $buffer]
    set source [[$inst findITerm A] getNet]
    set net [[$inst findITerm Y] getNet]
    $clock disconnect
    $clock connect $source
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
# registers on port paths, by name: paths from the inputs end at them, paths to
# the outputs start at them; clock sources are not inputs here
proc port_registers {} {
    set sources {}
    foreach clock [all_clocks] {
        lappend sources {*}[get_property $clock sources]
    }
    set registers {}
    set inputs [delete_from_list [all_inputs] $sources]
    foreach end [find_timing_paths -from $inputs -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1] {
        dict set registers [get_full_name [[get_property $end endpoint] instance]] 1
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1] {
        dict set registers [get_full_name [[get_property $end startpoint] instance]] 1
    }
    return $registers
}
proc clock_arrival {name} {
    return [get_property [get_pins $name/CLK] arrival_max_rise]
}
# how far the latest of the named registers that stand on port paths lies past
# the port registers' mean clock arrival (late arrival at the slow corner)
proc port_offset {registers} {
    set offset -1e9
    foreach name $registers {
        if {[dict exists $::port_registers $name]} {
            set offset [expr {max($offset, [clock_arrival $name] - $::port_mean)}]
        }
    }
    return $offset
}
proc skew_capture_clocks {margin} {
    set moved 0
    set buffers 0
    # Port budgets count from the port registers' mean clock arrival, and
    # sign-off holds each such register within 5% of the period of that mean
    # (ASAP7). Run 28 clocked u_tile.ack_valid[0] 90.7 ps past it, so a buffer
    # stays only while every port register that it delays keeps the margin
    # inside that window.
    set ::port_registers [port_registers]
    set arrivals [lmap name [dict keys $::port_registers] {
        if {[llength [get_pins -quiet $name/CLK]] == 0} continue
        clock_arrival $name
    }]
    set ::port_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
    set port_window [expr {$::env(ECO_PORT_WINDOW_PCT) / 100.0 * $period - $margin}]
    puts [format "eco: %d port registers, mean clock arrival %.1f ps, window %.1f ps" \
        [llength $arrivals] $::port_mean $port_window]
    set held 0
    foreach end [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -slack_max 0] {
        set data [lindex [[$end path] pins] 0]
        set inst [$data instance]
        if {$inst eq "NULL"} {
            continue
        }
        set name [get_full_name $inst]
        set db_inst [sta::sta_to_db_inst $inst]
        if {[string match */D [get_full_name $data]] && [$db_inst findITerm GCLK] eq "NULL"} {
            set registers [list $name]
        } elseif {[string match */ENA [get_full_name $data]] && [$db_inst findITerm GCLK] ne "NULL"} {
            set registers [clocked_registers $db_inst]
        } else {
            continue
        }
        if {[llength $registers] == 0 || [llength $registers] > 600} {
            continue
        }
        set clock [$db_inst findITerm CLK]
        lassign [$db_inst getLocation] x y
        set count 0
        while {$count < 6} {
            set slack [worst_slack_of [find_timing_paths -path_delay max -to $data]]
            if {$slack >= $margin} {
                break
            }
            set buffer [get_full_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R \
                -load_pins [get_pins $name/CLK] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clock_skew -net_name clock_skew]]
            if {[clock_room $registers $data] < $margin ||
                [worst_slack_of [find_timing_paths -path_delay max -to $data]] <= $slack} {
                drop_clock_buffer $buffer $clock
                break
            }
            if {[port_offset $registers] > $port_window} {
                drop_clock_buffer $buffer $clock
                incr held
                break
            }
            incr count
            incr buffers
        }
        if {$count > 0} {
            incr moved
        }
    }
    puts "eco: capture clocks moved later: $moved registers and gates, $buffers buffers; $held held back at the port window"
}

# clock gates with a failing enable on the low-threshold cell
# A gate at the root of a wide branch is clocked well ahead of its registers,
# so a late enable misses its check by the gate's own setup time (top run 28:
# the store line gate, 73 ps of a 32 ps miss). The low-threshold cell has the
# same footprint and pins and some 20 ps less setup on the enable.
proc fast_clock_gates {} {
    set swapped 0
    foreach inst [get_cells -hierarchical *] {
        set master [get_property $inst ref_name]
        if {![regexp {^(ICGx[0-9a-zA-Z]+_ASAP7_75t)_R$} $master -> stem]} {
            continue
        }
        set enable [get_pins -of_objects $inst -filter "name == ENA"]
        set path [find_timing_paths -to $enable -path_delay max]
        if {$path eq "" || [get_property $path slack] >= 0} {
            continue
        }
        replace_cell $inst ${stem}_L
        incr swapped
    }
    puts "eco: clock gates with a failing enable on the low-threshold cell: $swapped"
}

# cells of the paths left failing on the super-low-threshold cell
# After the repair a few paths are left whose cells are sized as far as the
# rows allow (top run 31: a port buffer, an OR2x6 and an AO21x2 between
# l1d_st_ready and the store line gate, 116 ps). On the routed database a cell
# takes the super-low-threshold cell of the same footprint and pins, which
# needs no new wire, and the extracted wires stay as read. A swap stays only
# while the hold paths through the cell keep the margin at both corners. Clock
# gates are left as they are, since a faster gate clocks its registers earlier.
proc fast_path_master {master} {
    if {[string match ICG* $master] || ![regexp {^(.+_ASAP7_75t)_(R|L)$} $master -> stem]} {
        return ""
    }
    set name ${stem}_SL
    if {[[ord::get_db] findMaster $name] eq "NULL" || [llength [get_lib_cells -quiet */$name]] == 0} {
        return ""
    }
    return $name
}
proc load_fast_cells {} {
    foreach {variable corner} {SLOW_LIB_FILES slow FAST_LIB_FILES fast} {
        foreach lib $::env($variable) {
            if {[regsub {_LVT_} [file tail $lib] {_SLVT_} name] && [file exists [file join [file dirname $lib] $name]]} {
                read_liberty -corner $corner [file join [file dirname $lib] $name]
            }
        }
    }
    if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
        set lef [file join $::env(PLATFORM_DIR) lef asap7sc7p5t_28_SL_1x_220121a.lef]
        read_lef -library $lef
    }
}
# a cell that drives a clock net is part of a tree, which the step leaves as
# built (its first try put the trunk on the fast cell and missed by 32 ps)
proc drives_clock {inst} {
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
proc fast_paths {margin rounds} {
    set swapped 0
    set kept 0
    for {set round 0} {$round < $rounds} {incr round} {
        set names {}
        foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                         -slack_max $margin] {
            # the path's pins run from the endpoint back to the startpoint
            # and on into the launch clock's tree, which stays
            set start [get_property $end startpoint]
            foreach pin [[$end path] pins] {
                if {$pin eq $start} {
                    break
                }
                set inst [$pin instance]
                if {$inst ne "NULL" && [$pin is_driver]} {
                    dict set names [get_full_name $inst] $inst
                }
            }
            # a register that launches the path also changes its own checks
            if {[$start instance] ne "NULL"} {
                dict set names [get_full_name [$start instance]] [$start instance]
            }
        }
        set count 0
        foreach inst [dict values $names] {
            set master [get_property $inst ref_name]
            set fast [fast_path_master $master]
            if {$fast eq "" || [drives_clock $inst]} {
                continue
            }
            replace_cell $inst $fast
            set hold 1e6
            foreach corner {slow fast} {
                foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
                    set hold [expr {min($hold, [hold_slack_through $pin $corner])}]
                }
                foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
                    set hold [expr {min($hold, [worst_slack_of [find_timing_paths -path_delay min -corner $corner -to $pin]])}]
                }
            }
            if {$hold < $margin} {
                replace_cell $inst $master
                incr kept
            } else {
                incr count
            }
        }
        incr swapped $count
        if {$count == 0} {
            break
        }
    }
    puts "eco: cells of paths within $margin ps of a miss on the super-low-threshold cell: $swapped, $kept kept for hold, in $round rounds"
}

# input ports wired straight to logic
# A timing repair can take away the buffer that the flow put at an input port
# (top run 35: l1d_st_ack_valid[0]), and sign-off wants a buffer between each
# port and the logic. Where an input's net reaches any cell that is not a
# buffer, a buffer of the kind that most other inputs have goes back at the
# port. Delay cells that hold repair put at ports are not copied: top run 38
# gave 12 inputs a copy of HB1xp67, which took 148 ps to drive four queue
# entries. Clock inputs are left as they are. Only a layout that asks for it
# with ECO_PORT_BUFFERS is changed.
proc is_buffer_master {name} {
    return [regexp {^(BUF|HB)} $name]
}
proc input_nets {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
            continue
        }
        lappend nets $net
    }
    return $nets
}
proc bare_inputs {} {
    set bare {}
    foreach net [input_nets] {
        foreach iterm [$net getITerms] {
            if {![is_buffer_master [[[$iterm getInst] getMaster] getName]]} {
                lappend bare $net
                break
            }
        }
    }
    return $bare
}
proc buffer_bare_inputs {} {
    if {!([info exists ::env(ECO_PORT_BUFFERS)] && $::env(ECO_PORT_BUFFERS))} {
        return 0
    }
    set counts [dict create]
    foreach net [input_nets] {
        set iterms [$net getITerms]
        if {[llength $iterms] == 1} {
            set master [[[[lindex $iterms 0] getInst] getMaster] getName]
            if {[regexp {^BUF} $master]} {
                dict incr counts $master
            }
        }
    }
    set cell ""
    set most 0
    dict for {master count} $counts {
        if {$count > $most} {
            set cell $master
            set most $count
        }
    }
    set bare [bare_inputs]
    if {[llength $bare] > 0 && $cell eq ""} {
        puts "eco: [llength $bare] inputs without a buffer, and no port buffer to copy"
        return [llength $bare]
    }
    foreach net $bare {
        insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer
    }
    puts "eco: inputs without a buffer: [llength $bare], given a $cell"
    return [llength $bare]
}

# repair what the estimates missed, then route the changed nets
# Nets of 100 um and more that passed the repair on global routes can still
# reach the slew limit on extracted wires, so slew is repaired here with a
# margin, and a slew miss alone starts the repair.
set margin $::env(ECO_HOLD_MARGIN)
set slew_margin $::env(ECO_SLEW_MARGIN)
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $margin ||
    $slew_slack < $slew_margin / 100.0 || [llength [bare_inputs]] > 0} {
    set cells [llength [[ord::get_db_block] getInsts]]
    global_route -start_incremental
    if {[info exists ::env(ECO_FAST_GATES)] && $::env(ECO_FAST_GATES)} {
        fast_clock_gates
        report_slack gates
    }
    if {[info exists ::env(ECO_HOLD_RECOVERY)] && $::env(ECO_HOLD_RECOVERY)} {
        recover_hold_cells $::env(ECO_HOLD_RECOVERY_SETUP) [expr {2 * $margin}]
        report_slack recovered
    }
    if {[info exists ::env(ECO_CLOCK_SKEW)] && $::env(ECO_CLOCK_SKEW)} {
        skew_capture_clocks [expr {2 * $margin}]
        report_slack skewed
    }
    scan_en_free
    repair_design -slew_margin $slew_margin
    scan_en_held
    repair_timing -hold_margin $margin -verbose
    # a buffer given at the port drives the whole net to its loads, which the
    # repairs above did not see, so slew is repaired once more
    if {[buffer_bare_inputs] > 0} {
        scan_en_free
        repair_design -slew_margin $slew_margin
        scan_en_held
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1

    # saved ahead of the extraction, which may drop the router's patches
    write_db $results/5_2_route_eco.odb
    puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - $cells}] cells added"
    if {[catch {read_routed_wires $results/5_2_route_eco_after} message]} {
        puts "eco: extraction after the repair refused ($message)"
    } else {
        report_slack after
        if {[info exists ::env(ECO_FAST_PATHS)] && $::env(ECO_FAST_PATHS)} {
            load_fast_cells
            fast_paths $::env(ECO_FAST_PATH_MARGIN) 4
            report_slack fast
            write_db $results/5_2_route_eco.odb
        }
    }
} else {
    puts "eco: nothing to repair"
    file copy -force $results/5_2_route.odb $results/5_2_route_eco.odb
}
