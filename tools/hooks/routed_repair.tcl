# Repair of setup and hold on extracted wires after detailed routing, with
# the router's own rounds of extraction and routing.
repair_routed_timing -skip_design -setup_margin $::env(ENGINE_ROUTED_SETUP_MARGIN) \
  -hold_margin $::env(ENGINE_ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $::all_args -hold_args {-hold_missed_only}
