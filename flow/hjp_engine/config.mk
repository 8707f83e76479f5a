export DESIGN_NAME = hjp_engine
export DESIGN_NICKNAME = hjp_engine
export PLATFORM = asap7

ENGINE_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))

# INPUTS
export SYNTH_NETLIST_FILES = $(ENGINE_NETLIST)
export SDC_FILE = $(ENGINE_SDC)
export ASAP7_USE_VT ?= RVT LVT
export CORNER = WC
export CORNERS = slow fast

RAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
RAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(RAM_LEF) $(ENGINE_SLICE_LEF)
export ADDITIONAL_LIBS = $(RAM_LIB) $(ENGINE_SLICE_LIB_SLOW)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIB) $(ENGINE_SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIB) $(ENGINE_SLICE_LIB_FAST)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RAM_LIB) $(ENGINE_SLICE_LIB_TYPICAL)
export ADDITIONAL_GDS = $(ENGINE_SLICE_GDS)
# The filter macros and the slices' regfiles have no layout.
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
include $(ENGINE_FLOORPLAN_MK)
export ENGINE_FLOORPLAN_TCL
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW)macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(ENGINE_FLOW)tapcell.tcl
export PDN_TCL = $(ENGINE_FLOW)pdn.tcl
export POST_PDN_TCL = $(ENGINE_FLOW)post_pdn.tcl

# SCAN
# Flops become scan flops after the floorplan and are stitched by location
# after a first global placement.
export POST_FLOORPLAN_TCL = $(ENGINE_FLOW)post_floorplan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ENGINE_FLOW)post_gp_skip_io.tcl

# PINS
export IO_PLACER_H = M4
export IO_PLACER_V = M7

# PARASITICS
export LAYER_PARASITICS_FILE = $(ENGINE_FLOW)layer_rc.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(ENGINE_FLOW)fastroute.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The filter macros come off the tree before it is built and the slices get
# their own drivers after it. Timing is repaired in the post-CTS hook, against
# the constraints read again with the tree in place. The tree is built of LVT
# buffers alone, as in the slices.
export PRE_CTS_TCL = $(ENGINE_FLOW)pre_cts.tcl
export POST_CTS_TCL = $(ENGINE_FLOW)post_cts.tcl
export ENGINE_SDC_FILE = $(ENGINE_SDC)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                     BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ARGS = $(PNR_CTS_OPTIONS) -buf_list "$(CTS_BUFFERS)"
export FILTER_CLOCK_GATE = ICGx4_ASAP7_75t_L
# The filter macros want 50 ps of hold on every input, and the fast corner
# in a session with both corners reads hold a little better than sign-off.
export HOLD_SLACK_MARGIN = 15
# Scan inputs are repaired to a margin of their own (flow/common, hold repair
# by endpoint class). At 15 ps a third of the top's chain links took a hold
# buffer, and sign-off read the shift paths 2 ps under the flow.
export SCAN_HOLD_SLACK_MARGIN = 6

# GLOBAL ROUTING
# The flow's repair at this step is replaced by the post-route hook's.
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)post_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# LATER RELEASES
# A later release of the top names a file whose settings replace these.
ifneq ($(ENGINE_SETTINGS),)
include $(ENGINE_SETTINGS)
endif
