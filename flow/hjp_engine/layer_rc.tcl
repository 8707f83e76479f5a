source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at its signal average (51 ohm/um). The
# trees run on M4 to M7, so they are estimated with M5's values instead.
set_wire_rc -clock -layer M5

# The platform leaves M8 and M9 without resistance, which stops any drop
# analysis of the grid. These are the values of its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
