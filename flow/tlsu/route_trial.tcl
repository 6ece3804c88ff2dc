foreach lib $::env(TOP_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_DB)
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

global_route -allow_congestion -verbose -congestion_report_file $::env(TOP_CONGESTION)
write_db $::env(TOP_TRIAL_DB)
estimate_parasitics -global_routing
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {cap slew fanout} -digits 1

# bus nets under dont_touch: length of the guides against the span of their pins
set block [ord::get_db_block]
set straight 0
set detoured {}
set bus_count 0
foreach net [$block getNets] {
  if {![$net isDoNotTouch]} {
    continue
  }
  incr bus_count
  set box [$net getTermBBox]
  set span [expr {[$box dx] + [$box dy]}]
  set length 0
  foreach guide [$net getGuides] {
    set guide_box [$guide getBox]
    set length [expr {$length + max([$guide_box dx], [$guide_box dy])}]
  }
  if {$length <= $span * 1.3 + 10000} {
    incr straight
  } else {
    lappend detoured [list [$net getName] [ord::dbu_to_microns $span] [ord::dbu_to_microns $length]]
  }
}
puts "bus nets: $bus_count, $straight along their pins, [llength $detoured] longer"
foreach entry [lrange [lsort -real -decreasing -index 2 $detoured] 0 9] {
  puts "  longer: $entry"
}
