# TIMING AIM
# Unless told otherwise, every repair cuts long wires and sharpens slow edges
# against crosstalk from neighbouring wires, at the coupling that it assumes
# for a routed block. Sign-off times by the cells' tables on the extracted
# wires, with no such term, and no limit of the specification asks for it.
# In release 1.1 that rule put in most of the top's repeaters. Every step
# aims at sign-off instead, through the router's hook in tools/.
export ENGINE_TIMING_AIM_TCL = $(or $(PNR_TIMING_AIM_TCL),$(error PNR_TIMING_AIM_TCL is not set, see tools/))

# PARASITIC ESTIMATES
# The top's long nets are routed mostly on M6 and M7 and the rest on M4 and
# M5, at a third to a half of the platform's average resistance, which M2
# and M3 set. Signal wires are priced at M4 and M5 until global routing.
export ENGINE_SIGNAL_RC_LAYERS = M4 M5

# PORTS
# Each input gets a buffer. The input ports' registers sit behind clock
# gates, after the port budget's reference register, and the buffer gives
# most of the hold that a minimum input delay of 0 needs there. Outputs get
# none, so a port's first cell is moved under its pin only if it is a buffer.
export DONT_BUFFER_PORTS = 0
export BUFFER_PORTS_ARGS = -inputs
export ENGINE_PORT_BUFFERS_ONLY = 1

# PLACEMENT
# The placer buffers and sizes for timing twice while the cells are still
# spread (overflow 0.3 and 0.18), and in release 1.1 those buffers were never
# taken out again. Here it only weights nets, and buffering starts from the
# settled placement.
export GPL_KEEP_OVERFLOW = 0
export POST_RESIZE_TCL = $(ENGINE_FLOW)scan_outputs.tcl
export ENGINE_SCAN_OUT_BUFFER = BUFx4_ASAP7_75t_R

# TIMING REPAIR
# After the tree and on the global routes, setup is repaired first by sizing
# and restructuring, then in full for what is left, to 30 ps in hand. Hold
# repair may use the delay cells HB3 and HB4, which the platform bars with
# every other thin cell.
export ENGINE_SIZING_FIRST = 1
export SETUP_SLACK_MARGIN = 30
export ENGINE_HOLD_CELLS = */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*

# GLOBAL ROUTING
# With a buffer on every input port, a few port nets over the slices meet
# their pins at the die edge through a gcell without horizontal tracks, and
# the first global route ends with one or two such edges over capacity. The
# route may end so, and the run stops if more than eight edges are left
# after the repair's incremental route.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export ENGINE_GRT_EDGES_ALLOWED = 8

# AFTER ROUTING
# Setup and hold once more on extracted wires, hold to 8 ps, which is over
# the 6.9 ps that release 1.1 reached at sign-off. Ring inputs that read
# under 14 ps here get a delay cell, since the die times them against an
# earlier reference (flow/hjp_engine/post_route.tcl).
export POST_DETAIL_ROUTE_TCL = $(ENGINE_FLOW)post_route.tcl
export ENGINE_ROUTED_SETUP_MARGIN = 30
export ENGINE_ROUTED_HOLD_MARGIN = 8
export ENGINE_RING_HOLD_TARGET = 14
export ENGINE_RING_HOLD_CELL = BUFx2_ASAP7_75t_R
