include $(ENGINE_FLOW)settings_1_2.mk

# RELEASE 1.4
# Release 1.2's settings, with every clock net on a spacing rule, the
# merge's output stage beside the result pins and a repair against the
# crosstalk bound after routing. The ports stay as release 1.2 buffered
# them: buffers held at their pins, and the skid registers held in the
# spine, cost the input paths more than the bound leaves or stopped global
# routing (release 1.4 record, top runs 6 to v12).

# RESULT MERGE
# The skid registers follow the output stage west, which lengthens the
# slices' result buses, and a region of their own closed global routing at
# its west edge.
export POST_PDN_TCL = $(ENGINE_FLOW)post_pdn_1_4.tcl
export ENGINE_MERGE_REGION_UM = 12
export ENGINE_MERGE_REGION_GAP_UM = 2
export ENGINE_MERGE_CELLS = u_merge.tdata_q* u_merge.tuser_q* u_merge.tvalid_q* u_merge.u_out_gate*
export ENGINE_MERGE_SKID_CELLS =

# OUTPUT PORTS
# Every output port on a net of its own, driven by a buffer whose input is
# no port's net (flow/hjp_engine/post_global_route.tcl). In run v16 the
# placement repair drove m_axi_mem1_rready from a buffer on
# m_axi_mem0_rready's net, and the top's timing view read that port's
# setup 426 ps worse than sign-off.
export ENGINE_OUTPUT_PORTS_APART = 1

# GLOBAL ROUTING
# Release 1.4's top ends its first global route with 14 to 21 gcell edges
# one track over capacity, in the columns at x 123 to 143 um from 3 um to
# 30 um below u_slice0's pin edge, where the R data buses turn into the
# slice's pins (runs v17 to v19). The detailed router settles edges one
# track over, as it did the 8 of run v16 and the 14 of run v18, so up to 24
# are let through.
export ENGINE_GRT_EDGES_ALLOWED = 24

# The setup repair on the global routes sizes cells and buffers none. Its
# buffering pass works to 30 ps in hand on every end, and where an input
# port's path stays short of that whatever is done, top run v22 kept 7,711
# of its buffers for 3 ps and ended with 40,077 placed cells (run v20 took
# back 9,422). The repair after routing buffers what is left
# (flow/hjp_engine/repair.tcl).
export ENGINE_GRT_SIZING_ONLY = 1

# AR PIN REGISTERS
# Their gates take the enable from m_axi_mem*_arready and hang on a short
# branch, so the registers were clocked about 60 ps before the mean arrival
# that the port budget counts from, and top run v24 read +1.5 ps of setup in
# sign-off and -44.4 ps under the crosstalk bound on those paths. One RVT
# BUFx2 in front of each gate's clock pin moves them 27 ps later, which the
# ports' hold at the fast corner allows (flow/hjp_engine/post_cts.tcl). Top
# run v25 read +9.0 ps under the bound in the flow, against -28.3 ps.
export ENGINE_LATE_GATES = u_mem_port0.u_ar_gate.u_icg u_mem_port1.u_ar_gate.u_icg
export ENGINE_LATE_GATE_BUFFER = BUFx2_ASAP7_75t_R

# CLOCK NETS
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)pre_global_route_1_4.tcl
export CLOCK_RULE_SPACING = 2
export CLOCK_RULE_LAYERS = M4:M7

# CROSSTALK BOUND
# As in the slice, the margins cover the difference between the flow's
# extraction and sign-off's, which reads more of each wire in coupling. A
# hold margin of 3 ps took 87 hold buffers out against 6 ps, for the same
# figures at sign-off's factor 1.
export POST_DETAIL_ROUTE_TCL = $(ENGINE_FLOW)post_route_1_4.tcl
export BOUND_ROUNDS = 5
export BOUND_SETUP_MARGIN = 10
export BOUND_HOLD_MARGIN = 3
export BOUND_LATE_CORNER = slow
export BOUND_EARLY_CORNER = fast
export BOUND_AREA_PER_PERIOD = 20
export BOUND_PYTHON = python3
export BOUND_EXTRACTOR = openroad
export BOUND_SCALER = $(ENGINE_FLOW)../../scripts/scale_coupling.py

# An LVT BUFx2 adds about 9 ps at the fast corner and about 21 ps at the
# slow corner with doubled coupling, with its load on the driver before it.
export BOUND_HOLD_CELL = BUFx2_ASAP7_75t_L
export BOUND_HOLD_SETUP_ROOM = 22

# SLICE OUTPUTS
# 40 ps under the slew limit, for the difference between the two
# extractions. The buffer beside the pin drives the whole net alone, up to
# 120 um of wire, so it is a BUFx12f: a BUFx4 there leaves the far end's
# edge where the slice's own BUFx4 left it.
export ENGINE_SLICE_PIN_SLEW_PS = 280
export ENGINE_SLICE_PIN_BUFFER = BUFx12f_ASAP7_75t_R

# RING INPUTS
# Without coupling the ring input wires lose up to 11 ps of hold at FF, and
# their registers are clocked up to 32 ps apart behind one clock gate, so
# the reading depends on which register the budgets count from. Sign-off's
# extraction read ring_in_data[22] 1.04 ps short under the bound in runs
# v14 and v15, where the flow had read over 20 ps at factor 1. Every ring
# input gets its delay cell; the ring's 4 ns cycle leaves setup untouched.
export ENGINE_RING_HOLD_TARGET = 1000
