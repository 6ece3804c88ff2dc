set stage $::env(DESIGN_STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $stage.odb
read_sdc $stage.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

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
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

write_def $stage.def
write_verilog -remove_cells {TAPCELL*} $stage.v
