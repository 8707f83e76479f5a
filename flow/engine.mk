ENGINE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ENGINE_FLOW_DIR := $(ENGINE_ROOT)/flow/hjp_engine
ENGINE_WORK ?= $(ENGINE_ROOT)/build/hjp_engine
ENGINE_VARIANT ?= base

# INPUTS
ENGINE_NETLIST ?= $(ENGINE_ROOT)/build/synth/hjp_engine/hjp_engine.v
ENGINE_SDC ?= $(ENGINE_ROOT)/constraints/hjp_engine/flow.sdc
ENGINE_SLICE_VIEWS ?= $(ENGINE_ROOT)/build/hjp_slice/views
ENGINE_SLICE_LIB_SLOW ?= $(ENGINE_SLICE_VIEWS)/hjp_slice_slow.lib
ENGINE_SLICE_LIB_TYPICAL ?= $(ENGINE_SLICE_VIEWS)/hjp_slice_typical.lib
ENGINE_SLICE_LIB_FAST ?= $(ENGINE_SLICE_VIEWS)/hjp_slice_fast.lib
ENGINE_SLICE_GDS ?= $(ENGINE_SLICE_VIEWS)/hjp_slice.gds
ENGINE_THREADS ?= 4
# Settings of a later release of the top, read after the configuration.
ENGINE_SETTINGS ?=
ENGINE_SETTINGS_INPUTS ?=

ENGINE_PLATFORM = $(FLOW_HOME)/platforms/asap7
ENGINE_SLICE_LEF = $(ENGINE_WORK)/slice/hjp_slice.lef
ENGINE_FP_DIR = $(ENGINE_WORK)/floorplan
ENGINE_RESULTS = $(ENGINE_WORK)/results/asap7/hjp_engine/$(ENGINE_VARIANT)
ENGINE_REPORTS = $(ENGINE_WORK)/reports/asap7/hjp_engine/$(ENGINE_VARIANT)
ENGINE_STAMPS = $(ENGINE_WORK)/stamps/$(ENGINE_VARIANT)

# The place-and-route executable comes from the tool settings.
ENGINE_PNR = $(or $(PNR_EXE),$(error PNR_EXE is not set, see tools/))

ENGINE_ORFS = env -u MAKEFLAGS -u MFLAGS QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ENGINE_FLOW_DIR)/config.mk \
  WORK_HOME=$(ENGINE_WORK) FLOW_VARIANT=$(ENGINE_VARIANT) \
  OPENROAD_EXE=$(ENGINE_PNR) NUM_CORES=$(ENGINE_THREADS) \
  ENGINE_NETLIST=$(abspath $(ENGINE_NETLIST)) ENGINE_SDC=$(abspath $(ENGINE_SDC)) \
  ENGINE_SLICE_LEF=$(abspath $(ENGINE_SLICE_LEF)) \
  ENGINE_SLICE_LIB_SLOW=$(abspath $(ENGINE_SLICE_LIB_SLOW)) ENGINE_SLICE_LIB_FAST=$(abspath $(ENGINE_SLICE_LIB_FAST)) \
  ENGINE_SLICE_LIB_TYPICAL=$(abspath $(ENGINE_SLICE_LIB_TYPICAL)) ENGINE_SLICE_GDS=$(abspath $(ENGINE_SLICE_GDS)) \
  ENGINE_FLOORPLAN_MK=$(ENGINE_FP_DIR)/floorplan.mk ENGINE_FLOORPLAN_TCL=$(ENGINE_FP_DIR)/floorplan.tcl \
  'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  $(if $(ENGINE_SETTINGS),ENGINE_SETTINGS=$(abspath $(ENGINE_SETTINGS))) \
  -o $(ENGINE_RESULTS)/1_2_yosys.v -o $(ENGINE_RESULTS)/1_2_yosys.sdc

# A stage runs again when the hash of its inputs changes, never by file dates,
# because a fresh checkout makes every source look newer than build/. A stage
# hashes the stamp of the stage before it, so a change runs on downstream. The
# first stage also hashes the version of the place-and-route tool.
ENGINE_FLOORPLAN_INPUTS = $(ENGINE_NETLIST) $(ENGINE_SDC) $(ENGINE_SLICE_LEF) \
  $(ENGINE_SLICE_LIB_SLOW) $(ENGINE_SLICE_LIB_FAST) \
  $(ENGINE_FLOW_DIR)/floorplan.py $(ENGINE_FLOW_DIR)/bumps.py $(ENGINE_FLOW_DIR)/config.mk $(ENGINE_FLOW_DIR)/macros.tcl \
  $(ENGINE_FLOW_DIR)/tapcell.tcl $(ENGINE_FLOW_DIR)/pdn.tcl $(ENGINE_FLOW_DIR)/post_pdn.tcl \
  $(ENGINE_FLOW_DIR)/pins.tcl $(ENGINE_FLOW_DIR)/blockages.tcl $(ENGINE_FLOW_DIR)/fastroute.tcl \
  $(ENGINE_FLOW_DIR)/write_def.tcl $(ENGINE_FLOW_DIR)/layer_rc.tcl $(ENGINE_FLOW_DIR)/pin_tracks.tcl \
  $(ENGINE_FLOW_DIR)/post_floorplan.tcl $(ENGINE_ROOT)/flow/common/scan.tcl \
  $(ENGINE_ROOT)/flow/engine.mk $(ENGINE_SETTINGS) $(ENGINE_SETTINGS_INPUTS)
ENGINE_PICTURE_INPUTS = $(ENGINE_FLOW_DIR)/picture.tcl
ENGINE_REPORT_INPUTS = $(ENGINE_FLOW_DIR)/report_timing.tcl
ENGINE_CLOCK_INPUTS = $(ENGINE_FLOW_DIR)/report_clock.tcl $(ENGINE_FLOW_DIR)/slice_insertion.tcl \
  $(ENGINE_SLICE_LIB_TYPICAL)
ENGINE_CTS_INPUTS = $(ENGINE_FLOW_DIR)/pre_cts.tcl $(ENGINE_FLOW_DIR)/post_cts.tcl $(ENGINE_FLOW_DIR)/slice_insertion.tcl \
  $(ENGINE_FLOW_DIR)/repair.tcl $(ENGINE_ROOT)/flow/common/hold_repair.tcl
ENGINE_ROUTE_INPUTS = $(ENGINE_FLOW_DIR)/pre_global_route.tcl $(ENGINE_FLOW_DIR)/post_global_route.tcl \
  $(ENGINE_FLOW_DIR)/repair.tcl $(ENGINE_ROOT)/flow/common/hold_repair.tcl
ENGINE_FINAL_INPUTS = $(ENGINE_SLICE_GDS)
ENGINE_IR_INPUTS = $(ENGINE_FLOW_DIR)/bumps.py $(ENGINE_FLOW_DIR)/ir.tcl

# $(1) stage, $(2) stage before it, $(3) input files, $(4) result that must
# exist, $(5) settings
define engine_fresh
	@mkdir -p $(ENGINE_STAMPS)
	@for file in $(3); do test -f $$file || { echo "engine: missing $$file"; exit 1; }; done
	@{ $(if $(2),cat $(ENGINE_STAMPS)/$(2),$(ENGINE_PNR) -version); echo '$(5)'; cat /dev/null $(3); } \
	  | sha256sum | cut -d' ' -f1 > $(ENGINE_STAMPS)/$(1).new
	@if cmp -s $(ENGINE_STAMPS)/$(1).new $(ENGINE_STAMPS)/$(1) && [ -f $(4) ]; then \
	  echo "engine $(1): inputs unchanged"; rm $(ENGINE_STAMPS)/$(1).new; else rm -f $(ENGINE_STAMPS)/$(1); fi
endef

# $(1) stage
define engine_done
	@if [ -f $(ENGINE_STAMPS)/$(1).new ]; then mv $(ENGINE_STAMPS)/$(1).new $(ENGINE_STAMPS)/$(1); fi
endef

# $(1) stage
engine_stale = test -f $(ENGINE_STAMPS)/$(1).new

# IR estimate: full load times 1.25. A slice is taken at 25 mW until its own
# power run exists, a filter macro at the requirement's 4 mW.
ENGINE_IR_SCALE ?= 1.25
ENGINE_IR_SLICE_MW ?= 25
ENGINE_IR_RAM_MW ?= 4
ENGINE_IR_ACTIVITY ?= 0.2
ENGINE_IR_VOLTS ?= 0.7

# $(1) stage file, $(2) report name, $(3) log stem
engine_report = $(ENGINE_ORFS) run RUN_SCRIPT=$(ENGINE_FLOW_DIR)/report_timing.tcl \
  ENGINE_STAGE=$(1) ENGINE_REPORT_NAME=$(2) RUN_LOG_NAME_STEM=$(3)

# $(1) stage file, $(2) report name, $(3) SPEF or nothing; one session a corner
engine_clock_report = for corner in slow typical fast; do \
  $(ENGINE_ORFS) run RUN_SCRIPT=$(ENGINE_FLOW_DIR)/report_clock.tcl CORNERS=$$corner \
    ENGINE_STAGE=$(1) $(if $(3),ENGINE_SPEF=$(3)) RUN_LOG_NAME_STEM=$(2)_clock_$$corner \
    > $(ENGINE_REPORTS)/engine_$(2)_clock_$$corner.rpt || exit 1; done

.PHONY: engine-slice-lef engine-floorplan engine-place engine-ir engine-clean
.PHONY: engine-cts engine-route engine-final engine-sources

# SLICE ABSTRACT
# The MX, MY and R180 copies need SYMMETRY X Y in the slice LEF. Where the
# abstract lacks it, the engine reads a copy that has it.
engine-slice-lef:
	@mkdir -p $(dir $(ENGINE_SLICE_LEF))
	@if grep -q '^ *SYMMETRY' $(ENGINE_SLICE_VIEWS)/hjp_slice.lef; then \
	  cp $(ENGINE_SLICE_VIEWS)/hjp_slice.lef $(ENGINE_SLICE_LEF); else \
	  sed '/^MACRO hjp_slice/,/^END hjp_slice/s/^\( *\)CLASS BLOCK ;/&\n\1SYMMETRY X Y ;/' \
	    $(ENGINE_SLICE_VIEWS)/hjp_slice.lef > $(ENGINE_SLICE_LEF) && \
	  echo "engine: slice LEF has no SYMMETRY, the copy gets SYMMETRY X Y"; fi

# FLOORPLAN
engine-floorplan: engine-slice-lef
	$(call engine_fresh,floorplan,,$(ENGINE_FLOORPLAN_INPUTS),$(ENGINE_RESULTS)/2_floorplan.def)
	@if $(call engine_stale,floorplan); then \
	  mkdir -p $(ENGINE_FP_DIR) $(ENGINE_RESULTS) && \
	  python3 $(ENGINE_FLOW_DIR)/floorplan.py --slice-lef $(ENGINE_SLICE_LEF) \
	    --ram-lef $(ENGINE_PLATFORM)/lef/fakeram_256x128.lef \
	    --tech-lef $(ENGINE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    --cell-lef $(ENGINE_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    --tracks $(ENGINE_PLATFORM)/openRoad/make_tracks.tcl \
	    --netlist $(ENGINE_NETLIST) --out $(ENGINE_FP_DIR) && \
	  cp $(ENGINE_NETLIST) $(ENGINE_RESULTS)/1_2_yosys.v && \
	  cp $(ENGINE_SDC) $(ENGINE_RESULTS)/1_2_yosys.sdc && \
	  $(ENGINE_ORFS) do-1_synth do-floorplan && \
	  $(ENGINE_ORFS) run RUN_SCRIPT=$(ENGINE_FLOW_DIR)/write_def.tcl ENGINE_STAGE=2_floorplan \
	    RUN_LOG_NAME_STEM=2_write_def; fi
	$(call engine_done,floorplan)
	$(call engine_fresh,floorplan_picture,floorplan,$(ENGINE_PICTURE_INPUTS),$(ENGINE_REPORTS)/engine_floorplan.png)
	@if $(call engine_stale,floorplan_picture); then \
	  $(ENGINE_ORFS) run 'OPENROAD_EXE=openroad -gui' RUN_SCRIPT=$(ENGINE_FLOW_DIR)/picture.tcl \
	    RUN_LOG_NAME_STEM=2_picture ENGINE_PICTURE_DEF=$(ENGINE_RESULTS)/2_floorplan.def \
	    'ENGINE_PICTURE_PNG=$(ENGINE_REPORTS)/engine_floorplan.png 2400' ENGINE_PICTURE_POWER=1; fi
	$(call engine_done,floorplan_picture)

# PLACEMENT
engine-place: engine-floorplan
	$(call engine_fresh,place,floorplan,$(ENGINE_FLOW_DIR)/post_gp_skip_io.tcl,$(ENGINE_RESULTS)/3_place.def)
	@if $(call engine_stale,place); then \
	  $(ENGINE_ORFS) do-place && \
	  $(ENGINE_ORFS) run RUN_SCRIPT=$(ENGINE_FLOW_DIR)/write_def.tcl ENGINE_STAGE=3_place \
	    RUN_LOG_NAME_STEM=3_write_def; fi
	$(call engine_done,place)
	$(call engine_fresh,place_report,place,$(ENGINE_REPORT_INPUTS) $(ENGINE_PICTURE_INPUTS),$(ENGINE_REPORTS)/engine_place_timing.rpt)
	@if $(call engine_stale,place_report); then \
	  $(call engine_report,3_place,place,3_engine_report) && \
	  $(ENGINE_ORFS) run 'OPENROAD_EXE=openroad -gui' RUN_SCRIPT=$(ENGINE_FLOW_DIR)/picture.tcl \
	    RUN_LOG_NAME_STEM=3_picture ENGINE_PICTURE_DEF=$(ENGINE_RESULTS)/3_place.def \
	    'ENGINE_PICTURE_PNG=$(ENGINE_REPORTS)/engine_place.png 2400 $(ENGINE_REPORTS)/engine_place_small.png 1000' \
	    ENGINE_PICTURE_POWER=0; fi
	$(call engine_done,place_report)

# CLOCK TREE
# The tree, the slice drivers and their balance, and timing repair at both
# corners all run in the flow's clock tree step and its hooks.
engine-cts: engine-place
	$(call engine_fresh,cts,place,$(ENGINE_CTS_INPUTS),$(ENGINE_RESULTS)/4_cts.def)
	@if $(call engine_stale,cts); then \
	  $(ENGINE_ORFS) do-cts && \
	  $(ENGINE_ORFS) run RUN_SCRIPT=$(ENGINE_FLOW_DIR)/write_def.tcl ENGINE_STAGE=4_cts \
	    RUN_LOG_NAME_STEM=4_write_def; fi
	$(call engine_done,cts)
	$(call engine_fresh,cts_report,cts,$(ENGINE_REPORT_INPUTS) $(ENGINE_CLOCK_INPUTS),$(ENGINE_REPORTS)/engine_cts_timing.rpt)
	@if $(call engine_stale,cts_report); then \
	  $(call engine_report,4_cts,cts,4_engine_report) && \
	  $(call engine_clock_report,4_cts,cts,); fi
	$(call engine_done,cts_report)

# ROUTING
# Global routing stops on any overflow, so detailed routing starts only from
# a clean guide. Fill cells close the rows.
engine-route: engine-cts
	$(call engine_fresh,route,cts,$(ENGINE_ROUTE_INPUTS),$(ENGINE_RESULTS)/5_route.def)
	@if $(call engine_stale,route); then \
	  $(ENGINE_ORFS) do-5_1_grt && \
	  $(ENGINE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  $(ENGINE_ORFS) run RUN_SCRIPT=$(ENGINE_FLOW_DIR)/write_def.tcl ENGINE_STAGE=5_route \
	    RUN_LOG_NAME_STEM=5_write_def; fi
	$(call engine_done,route)
	$(call engine_fresh,route_report,route,$(ENGINE_REPORT_INPUTS) $(ENGINE_CLOCK_INPUTS) $(ENGINE_PICTURE_INPUTS) $(ENGINE_FLOW_DIR)/shrink_png.py,$(ENGINE_REPORTS)/engine_route_timing.rpt)
	@if $(call engine_stale,route_report); then \
	  $(call engine_report,5_route,route,5_engine_report) && \
	  $(call engine_clock_report,5_route,route,$(ENGINE_REPORTS)/engine_route.spef) && \
	  $(ENGINE_ORFS) run 'OPENROAD_EXE=openroad -gui' RUN_SCRIPT=$(ENGINE_FLOW_DIR)/picture.tcl \
	    RUN_LOG_NAME_STEM=5_picture ENGINE_PICTURE_DEF=$(ENGINE_RESULTS)/5_route.def \
	    'ENGINE_PICTURE_PNG=$(ENGINE_REPORTS)/engine_route.png 2400' ENGINE_PICTURE_POWER=0 ENGINE_PICTURE_ROUTES=M7 && \
	  python3 $(ENGINE_FLOW_DIR)/shrink_png.py $(ENGINE_REPORTS)/engine_route.png \
	    $(ENGINE_REPORTS)/engine_route_small.png --factor 2 --bits 2; fi
	$(call engine_done,route_report)

# FINAL LAYOUT AND GDS
# The GDS merges the slices' own GDS. The sign-off configuration reads the
# DEF and GDS from build/hjp_engine/final/.
engine-final: engine-route
	$(call engine_fresh,final,route,$(ENGINE_FINAL_INPUTS),$(ENGINE_WORK)/final/hjp_engine.gds)
	@if $(call engine_stale,final); then \
	  $(ENGINE_ORFS) do-finish && $(ENGINE_ORFS) do-gds && \
	  mkdir -p $(ENGINE_WORK)/final && \
	  cp $(ENGINE_RESULTS)/6_final.def $(ENGINE_WORK)/final/hjp_engine.def && \
	  cp $(ENGINE_RESULTS)/6_final.v $(ENGINE_WORK)/final/hjp_engine.v && \
	  cp $(ENGINE_RESULTS)/6_final.gds $(ENGINE_WORK)/final/hjp_engine.gds && \
	  cp $(ENGINE_RESULTS)/6_final.spef $(ENGINE_WORK)/final/hjp_engine.spef; fi
	$(call engine_done,final)

# SIGN-OFF POWER SOURCES
# The bump feed points on the final layout's M9 straps, written into the
# project for the sign-off configuration to include.
ENGINE_SOURCES ?= $(ENGINE_ROOT)/signoff/hjp_engine.sources.toml
engine-sources: engine-final
	python3 $(ENGINE_FLOW_DIR)/bumps.py --def $(ENGINE_WORK)/final/hjp_engine.def \
	  --volts $(ENGINE_IR_VOLTS) --out $(ENGINE_WORK)/final/bumps --sources $(ENGINE_SOURCES)

# IR DROP ESTIMATE
engine-ir: engine-place
	$(call engine_fresh,ir,place,$(ENGINE_IR_INPUTS),$(ENGINE_REPORTS)/engine_ir_VSS.csv,$(ENGINE_IR_SCALE) $(ENGINE_IR_SLICE_MW) $(ENGINE_IR_RAM_MW) $(ENGINE_IR_ACTIVITY) $(ENGINE_IR_VOLTS))
	@if $(call engine_stale,ir); then \
	  python3 $(ENGINE_FLOW_DIR)/bumps.py --def $(ENGINE_RESULTS)/2_floorplan.def \
	    --volts $(ENGINE_IR_VOLTS) --out $(ENGINE_WORK)/bumps && \
	  $(ENGINE_ORFS) run RUN_SCRIPT=$(ENGINE_FLOW_DIR)/ir.tcl RUN_LOG_NAME_STEM=3_engine_ir \
	    ENGINE_BUMPS=$(ENGINE_WORK)/bumps ENGINE_IR_SCALE=$(ENGINE_IR_SCALE) \
	    ENGINE_IR_SLICE_MW=$(ENGINE_IR_SLICE_MW) ENGINE_IR_RAM_MW=$(ENGINE_IR_RAM_MW) \
	    ENGINE_IR_ACTIVITY=$(ENGINE_IR_ACTIVITY); fi
	$(call engine_done,ir)

engine-clean:
	rm -rf $(ENGINE_WORK)
