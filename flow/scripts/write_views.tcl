set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_FOLDER)
set name tlsu_part
if {[info exists ::env(VIEW_NAME)]} {
    set name $::env(VIEW_NAME)
}
set abstract 1
if {[info exists ::env(VIEW_ABSTRACT)]} {
    set abstract $::env(VIEW_ABSTRACT)
}

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# constraints as after the tree, with every scan arc in the model
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# the level above drives the clock port from its own tree, so no source latency goes into the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner $folder/${name}_$corner.lib
puts [format "views: %s corner, setup %.1f ps, hold %.1f ps inside %s" \
    $corner [sta::worst_slack -max] [sta::worst_slack -min] $name]

if {$corner eq "slow" && $abstract} {
    write_abstract_lef -bloat_occupied_layers $folder/$name.lef
}
