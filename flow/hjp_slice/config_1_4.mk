include $(dir $(DESIGN_CONFIG))config.mk

# RELEASE 1.4
# The released outline, pins and flow, with every clock net on a spacing
# rule and a repair against the crosstalk bound after routing.

# OUTPUT PORTS
# Every output buffer is a BUFx4, kept from later repairs, so that the top's
# wires from the slice pins need no repeater at the pin
# (flow/hjp_slice/output_buffers.tcl).
export POST_RESIZE_TCL = $(SLICE_DIR)/output_buffers.tcl
export SLICE_OUTPUT_BUFFER = BUFx4_ASAP7_75t_R

# CLOCK GATES WITH AN ENABLE FROM A PORT
# The request register's gate takes ar_ready, whose path read -9.7 ps in
# sign-off with the gate clocked 129 ps before the port budget's reference
# (slice run 9). The gate gets a buffer of its own in front of its clock pin
# (flow/hjp_slice/post_cts.tcl).
export SLICE_LATE_GATES = u_issue.u_ar_gate.u_icg
export LATE_GATE_BUFFERS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/clock_rule.tcl
export CLOCK_RULE_SPACING = 2
export CLOCK_RULE_LAYERS = M4:M6
export POST_DETAIL_ROUTE_TCL = $(SLICE_DIR)/post_route_bound.tcl

# CROSSTALK BOUND
# Setup at the slow corner with the coupling doubled and hold at the fast
# corner with none, on the open extractor's reading of the routed wires.
# The margins cover sign-off's own via resistances, which the extraction
# here leaves at the LEF's.
export BOUND_ROUNDS = 5
export BOUND_SETUP_MARGIN = 5
export BOUND_HOLD_MARGIN = 4
export BOUND_LATE_CORNER = slow
export BOUND_EARLY_CORNER = fast
export BOUND_AREA_PER_PERIOD = 40
export BOUND_PYTHON = python3
export BOUND_EXTRACTOR = openroad
export BOUND_SCALER = $(PROJECT_DIR)/scripts/scale_coupling.py
