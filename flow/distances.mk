DISTANCES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DISTANCES_BUILD := $(DISTANCES_ROOT)/build
DISTANCES_PYTHON ?= python3

# LAYOUT
# Release 1.3's top by default, whose layout is release 1.2's. Cells are
# measured at their centres from the kit's LEFs, and the slices and filter
# SRAMs at their pins from their own LEFs.
DISTANCES_DEF ?= $(DISTANCES_BUILD)/errata/hjp_engine/final/hjp_engine.def
DISTANCES_KIT_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
DISTANCES_LEFS ?= $(DISTANCES_KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(DISTANCES_KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(DISTANCES_KIT_LEF_DIR)/fakeram_256x128.lef \
                  $(DISTANCES_BUILD)/errata/hjp_slice/views/hjp_slice.lef
DISTANCES_OUT ?= $(DISTANCES_BUILD)/distances/hjp_engine.tsv

# GROUPS
DISTANCES_GROUPS ?= probe=s_axis_probe_tdata* \
                    result=m_axis_result_tdata* \
                    mem0_r=m_axi_mem0_rdata* \
                    mem1_r=m_axi_mem1_rdata* \
                    mem0_ar=m_axi_mem0_ar* \
                    mem1_ar=m_axi_mem1_ar* \
                    ring_in=ring_in_* \
                    ring_out=ring_out_* \
                    scan_in=scan_in* \
                    scan_out=scan_out*

# Limits as --max-cell GROUP=UM and --max-register GROUP=UM. None is set by
# default, so the target only reports.
DISTANCES_LIMITS ?=

.PHONY: port-distances
port-distances:
	mkdir -p $(dir $(DISTANCES_OUT))
	$(DISTANCES_PYTHON) $(DISTANCES_ROOT)/scripts/port_distances.py --def $(DISTANCES_DEF) \
	  $(addprefix --lef ,$(DISTANCES_LEFS)) $(foreach group,$(DISTANCES_GROUPS),--group '$(group)') \
	  $(DISTANCES_LIMITS) --out $(DISTANCES_OUT)
