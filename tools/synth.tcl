# top, file list, constraints, output folder
lassign $argv top file_list sdc out_dir
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 8

# libraries, slow corner, every threshold
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeregfile_128x64.lef

# every flop must have a scan twin, and scan flops come from the layout steps
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# registers pair with the RTL by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set sources {}
set includes {}
set handle [open $file_list r]
foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
        lappend includes [string trimright $folder +]
    } elseif {[regexp {^-I\s*(.*)$} $line -> folder]} {
        lappend includes $folder
    } else {
        lappend sources $line
    }
}
close $handle

set include_words {}
foreach folder $includes {
    lappend include_words -include $folder
}
read_rtl -top $top {*}$include_words {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff $sdc

file mkdir $out_dir
synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
