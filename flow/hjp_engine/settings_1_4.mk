include $(ENGINE_FLOW)settings_1_2.mk

# RELEASE 1.4
# Release 1.2's settings, with port buffers at their pins, the merge's
# output stage beside the result pins, every clock net on a spacing rule
# and a repair against the crosstalk bound after routing.

# PORTS
# Every input and output gets a buffer at placement, put beside its pin and
# held there (port_cells.tcl).
export BUFFER_PORTS_ARGS =
undefine ENGINE_PORT_BUFFERS_ONLY
export POST_RESIZE_TCL = $(ENGINE_FLOW)post_resize_1_4.tcl
export ENGINE_PORT_SETBACK_UM = 10

# RESULT MERGE
export POST_PDN_TCL = $(ENGINE_FLOW)post_pdn_1_4.tcl
export ENGINE_MERGE_REGION_UM = 12
export ENGINE_MERGE_REGION_GAP_UM = 2
export ENGINE_MERGE_CELLS = u_merge.tdata_q* u_merge.tuser_q* u_merge.tvalid_q* u_merge.u_out_gate*
export ENGINE_MERGE_SKID_UM = 95 135
export ENGINE_MERGE_SKID_CLEAR_UM = 20
export ENGINE_MERGE_SKID_CELLS = u_merge.g_slice*.u_skid.*

# CLOCK NETS
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)pre_global_route_1_4.tcl
export CLOCK_RULE_SPACING = 2
export CLOCK_RULE_LAYERS = M4:M7
export ENGINE_PORT_SPACING_LAYERS = M7

# CROSSTALK BOUND
# As in the slice, the margins cover the difference between the flow's
# extraction and sign-off's, which reads more of each wire in coupling.
export POST_DETAIL_ROUTE_TCL = $(ENGINE_FLOW)post_route_1_4.tcl
export BOUND_ROUNDS = 5
export BOUND_SETUP_MARGIN = 10
export BOUND_HOLD_MARGIN = 6
export BOUND_LATE_CORNER = slow
export BOUND_EARLY_CORNER = fast
export BOUND_AREA_PER_PERIOD = 20
export BOUND_PYTHON = python3
export BOUND_EXTRACTOR = openroad
export BOUND_SCALER = $(ENGINE_FLOW)../../scripts/scale_coupling.py
