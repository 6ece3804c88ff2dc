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

# repair what the estimates missed, then route the changed nets
# Nets of 100 um and more that passed the repair on global routes can still
# reach the slew limit on extracted wires, so slew is repaired here with a
# margin, and a slew miss alone starts the repair.
set margin $::env(ECO_HOLD_MARGIN)
set slew_margin $::env(ECO_SLEW_MARGIN)
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $margin ||
    $slew_slack < $slew_margin / 100.0} {
    set cells [llength [[ord::get_db_block] getInsts]]
    global_route -start_incremental
    scan_en_free
    repair_design -slew_margin $slew_margin
    scan_en_held
    repair_timing -hold_margin $margin -verbose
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
    }
} else {
    puts "eco: nothing to repair"
    file copy -force $results/5_2_route.odb $results/5_2_route_eco.odb
}
