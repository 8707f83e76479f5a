source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at its signal average (51 ohm/um). The
# trees run on M4 to M7, so they are estimated with M5's values instead.
set_wire_rc -clock -layer M5

# A later release can price signal wires at the layers that its long nets
# take, in place of the platform's average (see flow/hjp_engine/settings_1_2.mk).
if { [info exists ::env(ENGINE_SIGNAL_RC_LAYERS)] } {
  set_wire_rc -signal -layers $::env(ENGINE_SIGNAL_RC_LAYERS)
}

# The platform leaves M8 and M9 without resistance, which stops any drop
# analysis of the grid. These are the values of its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# TIMING AIM
# A later release can have every step time as sign-off does, by its tables
# alone, through the router's hook that its settings name (see
# flow/hjp_engine/settings_1_2.mk).
if { [info exists ::env(ENGINE_TIMING_AIM_TCL)] } {
  source $::env(ENGINE_TIMING_AIM_TCL)
}
