set stage $::env(DESIGN_STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries, the slow corner alone or slow and fast
if {[info exists ::env(FAST_LIB_FILES)]} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}
read_db $stage.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# wires as far as the stage has them, routed ones through SPEF as sign-off reads them
switch -glob $stage {
    2_* - 3_* - 4_* {
        estimate_parasitics -placement
    }
    5_1_* {
        read_guides route.guide
        estimate_parasitics -global_routing
    }
    default {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $stage.spef
        read_spef $stage.spef
    }
}

# constraints, with the port budgets against this layout's clock tree once it stands
if {[string match {[23]_*} $stage]} {
    read_sdc $stage.sdc
} else {
    set ::clock_tree_built 1
    read_sdc $::env(PART_SDC)
}

# figures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set slvt 0
set core_area [expr {[[$block getCoreArea] area] / double($dbu * $dbu)}]
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getType] in {CORE_SPACER CORE_FEEDTHROUGH} || [string match FILLER* [$master getName]] ||
        [string match DECAP* [$master getName]]} {
        continue
    }
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "placed: stage %s cells %d area_um2 %.1f utilization_pct %.1f slvt_pct %.1f" \
    $stage $cells $cell_area [expr {100 * $used_area / $core_area}] [expr {100.0 * $slvt / $cells}]]
puts [format "placed: setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
if {[info exists ::env(FAST_LIB_FILES)]} {
    puts [format "placed: hold_wns_ps slow %.1f fast %.1f" \
        [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
}
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -format end

write_def $stage.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $stage.v
