source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at its signal average (51 ohm/um). The
# tree is routed on M4 to M6, so it is estimated with M5's values instead.
set_wire_rc -clock -layer M5
