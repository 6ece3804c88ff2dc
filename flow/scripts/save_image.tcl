set stage $::env(IMAGE_STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $stage.def

# cells and macros only on a placement, since the reserved track blockages cover
# every layer view there
if {[string match 3_* $stage]} {
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
        gui::set_display_controls "Layers/$layer" visible false
    }
}
gui::set_display_controls "Instances/*" visible true

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -width 240 [file normalize $stage.png]
