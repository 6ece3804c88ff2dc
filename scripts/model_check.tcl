set side $::env(MODEL_SIDE)
set level $::env(MODEL_LEVEL)
set corner $::env(MODEL_CORNER)
set root [file normalize [file dirname [info script]]/..]
set out [file normalize $::env(MODEL_OUT)]
set session $out/${side}_$corner
set mode func
file mkdir $session

proc stop {message} {
    puts "FAIL model-check: $message"
    exit 1
}

proc need {path} {
    if {![file readable $path] || [file size $path] == 0} {
        stop "cannot read $path"
    }
    return $path
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set sdc [need [setting MODEL_SDC $root/constraints/$level.sdc]]
set netlist [need [setting MODEL_NETLIST]]

# ports of the level, as its netlist declares them
proc netlist_ports {netlist module} {
    set file [open $netlist]
    set text [read $file]
    close $file
    set start [string first "module $module " $text]
    if {$start < 0} {
        set start [string first "module $module(" $text]
    }
    if {$start < 0} {
        stop "$netlist holds no module $module"
    }
    set body [string range $text $start [string first endmodule $text $start]]
    set ports {}
    foreach {match direction range name} [regexp -all -inline -line \
            {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\\?\S+?)\s*;} $body] {
        lappend ports [list $direction [string trim $range] $name]
    }
    return $ports
}

# model: one instance of the level's cell in a harness with the level's ports
if {$side eq "model"} {
    set model [need [setting MODEL_LIB]]
    set ports [netlist_ports $netlist $level]
    set harness $session/harness.v
    set file [open $harness w]
    puts $file "module model_harness ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $file "  $direction [string trim "$range $name"];"
    }
    puts $file "  $level u_model ([join [lmap port $ports {set name [lindex $port 2]; string cat . $name ( $name )}] {, }]);"
    puts $file endmodule
    close $file

    read_liberty $model
    set cell [get_lib_cells -quiet */$level]
    if {[llength $cell] != 1} {
        stop "$model holds no cell $level"
    }

    # every port of the netlist must be a pin of the model, in the same direction
    set wrong {}
    foreach port $ports {
        lassign $port direction range name
        set bits $name
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            set bits {}
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                lappend bits "$name\[$bit\]"
            }
        }
        foreach bit $bits {
            set pin [get_lib_pins -quiet [get_full_name $cell]/$bit]
            if {[llength $pin] == 0} {
                lappend wrong "$bit missing"
            } elseif {[get_property $pin direction] ne $direction} {
                lappend wrong "$bit [get_property $pin direction]"
            }
        }
    }
    if {[llength $wrong]} {
        stop "[llength $wrong] ports of $level differ in $model, first [lrange $wrong 0 4]"
    }

    # the constraints' driving cell
    set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set found [lsort [glob -nocomplain $nldm/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]]
    if {[llength $found] == 0} {
        stop "no INVBUF RVT library at $corner in $nldm"
    }
    read_liberty [lindex $found 0]
    read_verilog $harness
    link_design model_harness

    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $sdc
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    puts "model-check: $level by [file tail $model] in a harness of [llength $ports] ports"
} else {
    set top $level
    set views {}
    if {$side eq "flat"} {
        set part_netlist [need [setting MODEL_PART_NETLIST]]
        set part_spef [setting MODEL_PART_SPEF]
        set top_netlist $netlist
        set top_spef [setting MODEL_SPEF]
        set netlists [list $part_netlist $top_netlist]
    } elseif {$level eq "tlsu"} {
        set views [list [setting MODEL_PART_LIB]]
        set top_netlist $netlist
        set top_spef [setting MODEL_SPEF]
        set netlists [list $top_netlist]
    } else {
        set part_spef [setting MODEL_SPEF]
        set netlists [list $netlist]
    }
    source $root/scripts/flat_design.tcl
}

# port budgets and their clocks, clock ports and held ports, as the constraints set them
write_sdc -no_timestamp $session/constraints.sdc
set file [open $session/constraints.sdc]
set budget_clock {}
set held {}
foreach line [split [read $file] \n] {
    if {![regexp {\[get_ports \{(.*)\}\]\s*$} $line -> names]} {
        continue
    }
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\]} $line -> direction clock]} {
        foreach name $names {
            dict set budget_clock $name $clock
        }
    } elseif {[regexp {^(create_clock|set_case_analysis) } $line]} {
        lappend held {*}$names
    }
}
close $file

# The budgets count from a register clock pin near the mean arrival. In the harness
# that pin is the model's clock pin, ahead of the tree inside, so the comparison
# moves the model's slacks by the difference between the two pins' arrivals.
set references {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pin ""
    foreach key [array names ::clock_arrival::chosen $name,*] {
        set pin $::clock_arrival::chosen($key)
    }
    if {$pin eq ""} {
        dict set references $name [list - 0 0]
    } else {
        dict set references $name [list [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
}

set report [open $out/${side}_$corner.tsv w]
dict for {clock reference} $references {
    puts $report [join [list reference $clock {*}$reference] \t]
}

proc port_slack {port side} {
    set value [get_property $port slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return -
    }
    return [format %.2f $value]
}

proc path_slack {path_end} {
    format %.2f [sta::time_sta_ui [$path_end slack]]
}

proc start_pin {path_end} {
    [[$path_end path] start_path] pin
}

# the level's own boundary
if {$side ne "flat"} {
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $held} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }

    # port to port: the worst few inputs of each output
    set through {}
    foreach {check side_name} {setup max hold min} {
        foreach path_end [find_timing_paths -from $inputs -to $outputs -path_delay $side_name \
                -group_path_count 1000000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
            set from [get_full_name [start_pin $path_end]]
            set to [get_full_name [$path_end pin]]
            set slack [path_slack $path_end]
            set key [list $check $from $to]
            if {![dict exists $through $key] || $slack < [dict get $through $key]} {
                dict set through $key $slack
            }
        }
    }
    set fed {}
    set feeding {}
    dict for {key slack} $through {
        lassign $key check from to
        puts $report [join [list port in $from $check $slack $to] \t]
        dict set feeding $from 1
        dict set fed $to 1
    }

    # port to register: the port's own slack where no path leads on to an output
    foreach port $inputs {
        set name [get_full_name $port]
        set clock [expr {[dict exists $budget_clock $name] ? [dict get $budget_clock $name] : "-"}]
        foreach {check side_name} {setup max hold min} {
            set slack [port_slack $port $side_name]
            if {[dict exists $feeding $name]} {
                set slack -
                foreach path_end [find_timing_paths -from $port -path_delay $side_name \
                        -group_path_count 64 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
                    if {![[$path_end pin] is_top_level_port]} {
                        set slack [path_slack $path_end]
                        break
                    }
                }
            }
            puts $report [join [list port in $name $check $slack register $clock] \t]
        }
    }

    foreach port $outputs {
        set name [get_full_name $port]
        set clock [expr {[dict exists $budget_clock $name] ? [dict get $budget_clock $name] : "-"}]
        foreach {check side_name} {setup max hold min} {
            set slack [port_slack $port $side_name]
            if {[dict exists $fed $name]} {
                set slack -
                foreach path_end [find_timing_paths -to $port -path_delay $side_name \
                        -group_path_count 64 -endpoint_path_count 64 -unique_paths_to_endpoint -sort_by_slack] {
                    if {![[start_pin $path_end] is_top_level_port]} {
                        set slack [path_slack $path_end]
                        break
                    }
                }
            }
            puts $report [join [list port out $name $check $slack register $clock] \t]
        }
    }
    puts "model-check: $level $side $corner, [llength $inputs] inputs, [llength $outputs] outputs, [dict size $through] port-to-port paths"
}

# path classes of the top, with the partitions as views or as netlists; a
# partition is entered and left through its pins, which on the flat side also
# reaches its clock gates and macros. A path from one partition into the next
# starts at the first one's registers, since the flat side matches both pins
# of a wire that runs straight from one partition to the next as one point.
if {$level eq "tlsu" && $side ne "model"} {
    set top_registers {}
    set part_registers {}
    set part_inputs {}
    set part_outputs {}
    if {$side eq "flat"} {
        set copies [lmap copy [get_cells -filter "ref_name == tlsu_part" *] {get_full_name $copy}]
        foreach cell [all_registers -cells] {
            if {[lindex [split [get_full_name $cell] /] 0] in $copies} {
                lappend part_registers $cell
            } else {
                lappend top_registers $cell
            }
        }
        foreach copy $copies {
            lappend part_inputs {*}[get_pins -filter "direction == input" $copy/*]
            lappend part_outputs {*}[get_pins -filter "direction == output" $copy/*]
        }
    } else {
        foreach cell [all_registers -cells] {
            if {[get_property $cell ref_name] eq "tlsu_part"} {
                lappend part_registers $cell
                lappend part_inputs {*}[get_pins -filter "direction == input" -of_objects $cell]
                lappend part_outputs {*}[get_pins -filter "direction == output" -of_objects $cell]
            } else {
                lappend top_registers $cell
            }
        }
    }
    set part_inputs [lmap pin $part_inputs {
        if {[regexp {/(clk_core|scan_en)$} [get_full_name $pin]]} {
            continue
        }
        set pin
    }]
    set top_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $held} {
            lappend top_inputs $port
        }
    }
    puts "model-check: $level $side $corner, [llength $top_registers] top registers,\
        [llength $part_inputs] partition inputs, [llength $part_outputs] partition outputs"
    foreach {class options} [list \
            into [list -from $top_registers -through $part_inputs] \
            into_from_ports [list -from $top_inputs -through $part_inputs] \
            out_of [list -through $part_outputs -to $top_registers] \
            out_to_ports [list -through $part_outputs -to [all_outputs]] \
            between [list -from $part_registers -through $part_inputs] \
            top [list -from $top_registers -to $top_registers]] {
        foreach {check side_name} {setup max hold min} {
            set path_ends [find_timing_paths {*}$options -path_delay $side_name -group_path_count 1 \
                -endpoint_path_count 1 -sort_by_slack]
            if {[llength $path_ends] == 0} {
                puts $report [join [list class $class $check - - -] \t]
                continue
            }
            set path_end [lindex $path_ends 0]
            puts $report [join [list class $class $check [path_slack $path_end] \
                [get_full_name [start_pin $path_end]] [get_full_name [$path_end pin]]] \t]
        }
    }
}

close $report
puts "model-check: wrote $out/${side}_$corner.tsv"
exit 0
