# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# M5 straps over the array
# Each bank draws about 9 mW through its M4 rails. With only the core straps
# over it, one or two of its straps met each M6 strap, and the few single cut
# M5 to M6 vias carried over 1 mA each (2.35% drop). The banks get straps of
# their own at a quarter of the core pitch.
define_pdn_grid -name array -voltage_domains CORE -macro -cells fakeregfile_128x64 -orient {R0 MY}
add_pdn_stripe -grid array -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid array -layers {M4 M5}
