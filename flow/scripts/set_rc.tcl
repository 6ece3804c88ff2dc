source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, a mix of the lower layers. The
# tree's trunks are routed on M4 to M6, so its estimate follows M5 (19 ohm/um).
set_wire_rc -clock -layer M5
