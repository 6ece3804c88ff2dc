# Bus nets that the flow placed by hand are the only nets under dont_touch here.
# They are held to M6 and M7, so that the router takes the reserved tracks.
set bus_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    lappend bus_nets [$net getName]
  }
}
set_net_routing -layers M6-M7 $bus_nets
puts "bus nets: [llength $bus_nets] on M6 and M7"

# no buffering against crosstalk, which no limit of the top asks for
set_signoff_parts -noise_cures 0
