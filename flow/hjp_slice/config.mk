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

# FLOORPLAN
include $(FLOORPLAN_MK)
export FOOTPRINT_TCL = $(SLICE_DIR)/io_place.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_CHANNEL_LOGIC_UM = 4.0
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
