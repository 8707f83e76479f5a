export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export SLICE_DIR = $(FLOW_DIR)/hjp_slice

# DESIGN
export DESIGN_NAME = hjp_slice
export DESIGN_NICKNAME = hjp_slice
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/hjp_slice/flow.sdc
export ASAP7_USE_VT = RVT LVT

# MACROS
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# FLOORPLAN
include $(FLOORPLAN_MK)
export FOOTPRINT_TCL = $(SLICE_DIR)/io_place.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# The channels also carry every net into the regfile pins. At 4 um the
# router was one track short on seven gcell edges in them.
export MACRO_CHANNEL_LOGIC_UM = 5.0
export PDN_TCL = $(SLICE_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/post_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_DIR)/post_gp_skip_io.tcl
export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
# The probe and read-ready inputs have 400 ps inside the slice, and their
# paths lost up to 10 ps from the global-route estimate to extraction, so
# every setup repair aims 10 ps past the clock.
export SETUP_SLACK_MARGIN = 10

# CLOCK TREE
# Timing is repaired in POST_CTS_TCL, after the constraints are read again
# against the built tree. The tree builder spends skew on setup unless it is
# bounded, and port registers must stay within 30 ps of the mean arrival.
# Every port path and every clock gate's enable loses a share of the tree's
# insertion delay, so the tree is built of LVT buffers alone, and the macro
# drivers and the ring delay chain are of the same family.
export LAYER_PARASITICS_FILE = $(SLICE_DIR)/layer_rc.tcl
export PRE_CTS_TCL = $(SLICE_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(SLICE_DIR)/post_cts.tcl
export SLICE_SDC_FILE = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                     BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ARGS = $(PNR_CTS_OPTIONS) -buf_list "$(CTS_BUFFERS)"
export MACRO_CLOCK_BUFFERS = BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export RING_DELAY_BUFFER = BUFx4_ASAP7_75t_L
# Hold inside a block reads a few ps worse in flat timing of the top than
# alone, so the slice keeps 10 ps in hand.
export HOLD_SLACK_MARGIN = 10
# Scan inputs are repaired to a margin of their own (flow/common, hold repair
# by endpoint class). At 10 ps nearly every chain link took a hold buffer.
export SCAN_HOLD_SLACK_MARGIN = 6

# GLOBAL ROUTING
# The flow's repair at this step runs in the hook, with hold by endpoint class.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SLICE_DIR)/post_global_route.tcl

# ROUTING
export MIN_CLK_ROUTING_LAYER = M4
export POST_DETAIL_ROUTE_TCL = $(SLICE_DIR)/post_route.tcl
# Endpoints that still miss hold on extracted wires get an LVT buffer each.
# The target is under the common margin, because the regfile read addresses
# have only 10 to 50 ps of setup at the slow corner and a buffer costs twice
# at slow what it gives at fast.
export HOLD_ROUTED_BUFFER = BUFx2_ASAP7_75t_L
export HOLD_ROUTED_TARGET = 5
export HOLD_ROUTED_SETUP_FLOOR = 4
