source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, a mix of the lower layers. The
# top's trunks run on M4 to M7, so the estimate follows M5 (19 ohm/um).
set_wire_rc -clock -layer M5
