set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set root [file normalize [file dirname [info script]]/..]
set out [file normalize $::env(FLAT_OUT)]
set session $out/${mode}_$corner
file mkdir $session

proc stop {message} {
    puts "FAIL flat-timing: $message"
    exit 1
}

proc need {path} {
    if {![file readable $path] || [file size $path] == 0} {
        stop "cannot read $path"
    }
    return $path
}

# levels
set part_netlist [need $::env(FLAT_PART)/layout/final.v]
set part_spef $::env(FLAT_PART)/parasitics/$corner.spef
set netlists [list $part_netlist]
if {[info exists ::env(FLAT_TOP)] && $::env(FLAT_TOP) ne ""} {
    set top tlsu
    set top_netlist [need $::env(FLAT_TOP)/layout/final.v]
    set top_spef $::env(FLAT_TOP)/parasitics/$corner.spef
    lappend netlists $top_netlist
} else {
    set top tlsu_part
}
set sdc $root/constraints/$top.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
    set sdc $::env(FLAT_SDC)
}
need $sdc
set views {}

source $root/scripts/flat_design.tcl

# slack
set checks {max setup min hold}
if {$corner ne "SS"} {
    set checks {min hold}
}
set failed 0
foreach {side check} $checks {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/${mode}_${corner}_$check.rpt
    set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
    puts [format "%s flat-timing: %s %s %s %s WNS %+.1f ps TNS %.1f ps" $verdict $top $mode $corner $check $worst $total]
    if {$worst < 0} {
        set failed 1
    }
}
exit $failed
