source [file join [file dirname [info script]] geometry.tcl]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set bumps [tlsu_bumps [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]

# Each bump column sees a VDD strap 2 um to its left and a VSS strap 2 um to
# its right on M9 (M8 likewise for rows), so a 16 um pad of either net covers
# two straps of its own net.
set top_width 1.6
set top_pitch 8.0
set top_spacing [expr {$top_pitch / 2 - $top_width}]
# pdngen centres the first strap at the core edge plus the offset, so the net
# whose strap comes first in each pitch starts the pattern
proc tlsu_strap_start {power_centre origin pitch} {
  set power [expr {$power_centre - $origin}]
  set power [expr {$power - $pitch * floor($power / $pitch)}]
  set ground [expr {$power + $pitch / 2}]
  set ground [expr {$ground - $pitch * floor($ground / $pitch)}]
  if {$ground < $power} {
    return [list -offset [format %.3f $ground] -starts_with GROUND]
  }
  return [list -offset [format %.3f $power] -starts_with POWER]
}
set m9_start [tlsu_strap_start [expr {[dict get $bumps first_x] - 2.0}] $core_x $top_pitch]
set m8_start [tlsu_strap_start [expr {[dict get $bumps first_y] - 2.0}] $core_y $top_pitch]

# rails and straps up to the bump layer
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 3.456 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch {*}$m8_start
add_pdn_stripe -grid top -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch {*}$m9_start

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partition M6 supply straps join the top M7 straps
define_pdn_grid -macro -cells tlsu_part -name partition -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
