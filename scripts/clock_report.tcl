set corner $::env(CLOCK_CORNER)
set level $::env(CLOCK_LEVEL)
set root [file normalize [file dirname [info script]]/..]
set out [file normalize $::env(CLOCK_OUT)]
file mkdir $out

proc stop {message} {
    puts "FAIL clock-report: $message"
    exit 1
}

proc need {path} {
    if {![file readable $path] || [file size $path] == 0} {
        stop "cannot read $path"
    }
    return $path
}

# layout and libraries
set database [need $level/layout/final.odb]
set spef [need $level/parasitics/$corner.spef]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain $nldm/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]]
        if {[llength $found] == 0} {
            stop "no $group $flavor library at $corner in $nldm"
        }
        read_liberty [lindex $found 0]
    }
}
read_liberty [need $nldm/fakeregfile_128x64.lib]
if {[info exists ::env(CLOCK_MACRO_LIBS)]} {
    foreach library $::env(CLOCK_MACRO_LIBS) {
        read_liberty [need $library]
    }
}
read_db $database
set design [[ord::get_db_block] getName]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
        stop "no timing view for the macro [$master getName]"
    }
}
read_spef $spef

# functional constraints on the built tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [need $root/constraints/$design.sdc]
set clocks {}
set sources {}
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
        lappend clocks [get_name $clock]
        lappend sources {*}[get_property $clock sources]
    }
}

# registers on port paths
# Paths from the inputs end at a register, paths to the outputs start at one. Clock
# gates and macros also end such paths and are left out below.
set port_registers {}
set inputs [delete_from_list [all_inputs] $sources]
foreach end [sta::find_timing_paths -from $inputs -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [[get_property $end endpoint] instance]] 1
}
foreach end [sta::find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [[get_property $end startpoint] instance]] 1
}

# insertion delay at each register, midway between its early and late arrival
proc summary {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set table [open $out/$corner.tsv w]
puts $table "clock\tregister\tport\tarrival_ps"
foreach clock $clocks {
    set all {}
    set ports {}
    set unreached 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            incr unreached
            continue
        }
        set arrival [expr {($late + $early) / 2}]
        set name [get_full_name $inst]
        set on_port [dict exists $port_registers $name]
        lappend all $arrival
        if {$on_port} {
            lappend ports $arrival
        }
        puts $table [format "%s\t%s\t%d\t%.2f" $clock $name $on_port $arrival]
    }
    if {[llength $all] == 0} {
        stop "no register of $design is reached by $clock at $corner"
    }
    lassign [summary $all] low high mean
    set line [format "clock-report: %s %s %s: %d registers, insertion min %.1f max %.1f mean %.1f ps" \
        $design $corner $clock [llength $all] $low $high $mean]
    if {[llength $ports]} {
        lassign [summary $ports] low high mean
        append line [format ", %d on port paths with skew %.1f ps" [llength $ports] [expr {$high - $low}]]
    } else {
        append line ", none on port paths"
    }
    if {$unreached} {
        append line ", $unreached without an arrival"
    }
    puts $line
}
close $table
