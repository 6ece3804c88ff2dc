# Nets that span more than a partition column are kept on M4 to M7, where the
# wire has about a third of the resistance of M2 and M3. Later buffers on such
# a net take the same layers, so this runs once, after global placement. The
# bus nets keep their own layers.
set span_limit 60.0
set block [ord::get_db_block]
set promoted {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  set box [$net getTermBBox]
  set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
  if {$span > $span_limit} {
    lappend promoted [$net getName]
  }
}
set_net_routing -layers M4-M7 $promoted
puts "long nets: [llength $promoted] nets over $span_limit um on M4 to M7"
