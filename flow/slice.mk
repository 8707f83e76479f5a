SLICE_BUILD := $(abspath build/hjp_slice)
SLICE_NETLIST ?= build/synth/hjp_slice/hjp_slice.v
SLICE_SDC := constraints/hjp_slice/flow.sdc
SLICE_CONFIG := $(abspath flow/hjp_slice/config.mk)
SLICE_RESULTS := $(SLICE_BUILD)/orfs/results/asap7/hjp_slice/base
SLICE_LOGS := $(SLICE_BUILD)/orfs/logs/asap7/hjp_slice/base
SLICE_THREADS ?= 4
# A later release's layout passes its outline and its own hooks here.
SLICE_FLOORPLAN_ARGS ?=
SLICE_SETTINGS_INPUTS ?=
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef

# The platform overwrites DONT_USE_CELLS, so the flop without a scan twin is
# barred here.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# A stage that runs again removes the marks of every stage after it.
SLICE_LATER_DONE = $(foreach stage,place cts grt route final views,$(SLICE_BUILD)/$(stage).done)

SLICE_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(SLICE_BUILD)/orfs \
  FLOORPLAN_MK=$(SLICE_BUILD)/floorplan/floorplan.mk \
  NUM_CORES=$(SLICE_THREADS) \
  DONT_USE_CELLS="$(SLICE_DONT_USE)"
SLICE_ORFS = $(SLICE_MAKE) OPENROAD_EXE=$(PNR_EXE)

# Scripts of our own run in the flow's setting, so that they see its
# libraries and variables.
slice_run = $(SLICE_ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

# Each stage runs again when the content of its inputs changes. A stamp holds
# their hash and is rewritten only when the hash differs.
define slice_stamp
	@mkdir -p $(dir $@)
	@{ cat $(filter-out FORCE,$^); $(PNR_EXE) -version; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SLICE_FLOORPLAN_INPUTS := $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_CONFIG) flow/slice.mk \
  flow/hjp_slice/floorplan.py flow/hjp_slice/io_place.tcl flow/hjp_slice/macro_place.tcl \
  flow/hjp_slice/pdn.tcl flow/hjp_slice/post_floorplan.tcl \
  flow/hjp_slice/layer_rc.tcl flow/common/floorplan_util.tcl flow/common/scan.tcl \
  flow/common/write_stage.tcl $(SLICE_SETTINGS_INPUTS)
SLICE_PLACE_INPUTS := $(SLICE_BUILD)/stamps/floorplan.hash flow/hjp_slice/post_gp_skip_io.tcl \
  flow/common/report_timing.tcl flow/common/parasitics.tcl flow/common/picture.tcl \
  flow/common/png_palette.py
SLICE_CTS_INPUTS := $(SLICE_BUILD)/stamps/place.hash \
  flow/hjp_slice/pre_cts.tcl flow/hjp_slice/post_cts.tcl flow/common/clock_tree.tcl \
  flow/common/hold_repair.tcl \
  flow/common/report_clock.tcl
SLICE_GRT_INPUTS := $(SLICE_BUILD)/stamps/cts.hash flow/hjp_slice/post_global_route.tcl
SLICE_ROUTE_INPUTS := $(SLICE_BUILD)/stamps/grt.hash flow/hjp_slice/post_route.tcl
SLICE_FINAL_INPUTS := $(SLICE_BUILD)/stamps/route.hash flow/common/check_pin_cover.py
SLICE_VIEW_INPUTS := $(SLICE_BUILD)/stamps/final.hash flow/common/write_views.tcl \
  flow/common/write_stage.tcl

.PHONY: slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-abstract FORCE
slice-floorplan: $(SLICE_BUILD)/floorplan.done
slice-place: $(SLICE_BUILD)/place.done
slice-cts: $(SLICE_BUILD)/cts.done
slice-grt: $(SLICE_BUILD)/grt.done
slice-route: $(SLICE_BUILD)/route.done
slice-abstract: $(SLICE_BUILD)/views.done
slice-final: $(SLICE_BUILD)/final.done $(SLICE_BUILD)/views.done

$(SLICE_BUILD)/stamps/floorplan.hash: $(SLICE_FLOORPLAN_INPUTS) FORCE
	$(slice_stamp)
$(SLICE_BUILD)/stamps/place.hash: $(SLICE_PLACE_INPUTS) FORCE
	$(slice_stamp)
$(SLICE_BUILD)/stamps/cts.hash: $(SLICE_CTS_INPUTS) FORCE
	$(slice_stamp)
$(SLICE_BUILD)/stamps/grt.hash: $(SLICE_GRT_INPUTS) FORCE
	$(slice_stamp)
$(SLICE_BUILD)/stamps/route.hash: $(SLICE_ROUTE_INPUTS) FORCE
	$(slice_stamp)
$(SLICE_BUILD)/stamps/final.hash: $(SLICE_FINAL_INPUTS) FORCE
	$(slice_stamp)
$(SLICE_BUILD)/stamps/views.hash: $(SLICE_VIEW_INPUTS) FORCE
	$(slice_stamp)

# FLOORPLAN
# Outline from the netlist, then macros, pins, taps, grid and the scan flop
# swap. The first LEF goes to the top as soon as outline and pins exist.
$(SLICE_BUILD)/floorplan.done: $(SLICE_BUILD)/stamps/floorplan.hash
	@test -n "$(PNR_EXE)" || { echo "slice: PNR_EXE is not set"; exit 1; }
	rm -rf $(SLICE_BUILD)/orfs $(SLICE_BUILD)/floorplan $(SLICE_LATER_DONE)
	mkdir -p $(SLICE_BUILD)/floorplan $(SLICE_RESULTS) $(SLICE_BUILD)/views
	python3 flow/hjp_slice/floorplan.py --netlist $(SLICE_NETLIST) --top hjp_slice \
	  --lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,--lef $(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --lef $(PLATFORM_LEF)/fakeregfile_64x64.lef --lef $(PLATFORM_LEF)/fakeregfile_128x64.lef \
	  --mk $(SLICE_BUILD)/floorplan/floorplan.mk --json $(SLICE_BUILD)/floorplan/floorplan.json $(SLICE_FLOORPLAN_ARGS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS) do-1_synth do-floorplan
	STAGE_ODB=$(SLICE_RESULTS)/2_floorplan.odb STAGE_DEF=$(SLICE_BUILD)/floorplan/hjp_slice.def \
	  STAGE_LEF=$(SLICE_BUILD)/views/hjp_slice.lef $(call slice_run,flow/common/write_stage.tcl,floorplan_views)
	cp $< $@

# PLACEMENT
# Stitching happens on a first placement inside the flow's first step; timing
# repair follows detailed placement.
$(SLICE_BUILD)/place.done: $(SLICE_BUILD)/stamps/place.hash $(SLICE_BUILD)/floorplan.done
	rm -f $(filter-out $(SLICE_BUILD)/place.done,$(SLICE_LATER_DONE))
	mkdir -p $(SLICE_BUILD)/place
	$(SLICE_ORFS) do-place do-3_6_place_repair_timing
	cp $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(SLICE_RESULTS)/3_place.odb
	cp $(SLICE_RESULTS)/scan_chains.json $(SLICE_BUILD)/place/scan_chains.json
	STAGE_ODB=$(SLICE_RESULTS)/3_place.odb STAGE_DEF=$(SLICE_BUILD)/place/hjp_slice.def \
	  STAGE_VERILOG=$(SLICE_BUILD)/place/hjp_slice.v $(call slice_run,flow/common/write_stage.tcl,place_views)
	STAGE_ODB=$(SLICE_RESULTS)/3_place.odb STAGE_SDC=$(SLICE_RESULTS)/3_place.sdc \
	  $(call slice_run,flow/common/report_timing.tcl,place_timing) > $(SLICE_BUILD)/place/timing.rpt
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_BUILD)/place/hjp_slice.def \
	  PICTURE=$(SLICE_BUILD)/place/hjp_slice.png PICTURE_RESOLUTION=0.05 \
	  $(SLICE_MAKE) OPENROAD_EXE=openroad run RUN_SCRIPT=$(abspath flow/common/picture.tcl) \
	  RUN_LOG_NAME_STEM=place_picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_BUILD)/place/hjp_slice.def \
	  PICTURE=$(SLICE_BUILD)/place/hjp_slice_rgb.png PICTURE_RESOLUTION=0.27 \
	  $(SLICE_MAKE) OPENROAD_EXE=openroad run RUN_SCRIPT=$(abspath flow/common/picture.tcl) \
	  RUN_LOG_NAME_STEM=place_picture_small
	python3 flow/common/png_palette.py $(SLICE_BUILD)/place/hjp_slice_rgb.png $(SLICE_BUILD)/place/hjp_slice_small.png
	cp $< $@

# CLOCK TREE
# The regfile clocks come off before the tree and go back on the register
# tree after it. Timing is repaired in the hook, against the constraints read
# again.
$(SLICE_BUILD)/cts.done: $(SLICE_BUILD)/stamps/cts.hash $(SLICE_BUILD)/place.done
	rm -f $(filter-out $(SLICE_BUILD)/place.done $(SLICE_BUILD)/cts.done,$(SLICE_LATER_DONE))
	mkdir -p $(SLICE_BUILD)/cts
	$(SLICE_ORFS) do-cts
	STAGE_ODB=$(SLICE_RESULTS)/4_cts.odb STAGE_DEF=$(SLICE_BUILD)/cts/hjp_slice.def \
	  $(call slice_run,flow/common/write_stage.tcl,cts_views)
	STAGE_ODB=$(SLICE_RESULTS)/4_cts.odb STAGE_SDC=$(abspath $(SLICE_SDC)) STAGE_TREE=1 \
	  $(call slice_run,flow/common/report_timing.tcl,cts_timing) > $(SLICE_BUILD)/cts/timing.rpt
	for corner in slow typical fast; do \
	  STAGE_ODB=$(SLICE_RESULTS)/4_cts.odb STAGE_SDC=$(abspath $(SLICE_SDC)) \
	    $(call slice_run,flow/common/report_clock.tcl,cts_clock_$$corner) CORNERS=$$corner \
	    > $(SLICE_BUILD)/cts/clock_$$corner.rpt || exit 1; \
	done
	cp $< $@

# GLOBAL ROUTE
# The router stops on overflow. Detailed routing starts from here only once
# the report shows timing nearly met.
$(SLICE_BUILD)/grt.done: $(SLICE_BUILD)/stamps/grt.hash $(SLICE_BUILD)/cts.done
	rm -f $(SLICE_BUILD)/route.done $(SLICE_BUILD)/final.done $(SLICE_BUILD)/views.done
	mkdir -p $(SLICE_BUILD)/grt
	$(SLICE_ORFS) do-5_1_grt
	STAGE_ODB=$(SLICE_RESULTS)/5_1_grt.odb STAGE_DEF=$(SLICE_BUILD)/grt/hjp_slice.def \
	  $(call slice_run,flow/common/write_stage.tcl,grt_views)
	cp $(SLICE_LOGS)/5_1_grt.log $(SLICE_BUILD)/grt/
	cp $< $@

# DETAILED ROUTE AND FILL
$(SLICE_BUILD)/route.done: $(SLICE_BUILD)/stamps/route.hash $(SLICE_BUILD)/grt.done
	rm -f $(SLICE_BUILD)/final.done $(SLICE_BUILD)/views.done
	mkdir -p $(SLICE_BUILD)/route
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	STAGE_ODB=$(SLICE_RESULTS)/5_route.odb STAGE_DEF=$(SLICE_BUILD)/route/hjp_slice.def \
	  $(call slice_run,flow/common/write_stage.tcl,route_views)
	STAGE_ODB=$(SLICE_RESULTS)/5_route.odb STAGE_SDC=$(abspath $(SLICE_SDC)) STAGE_TREE=1 \
	  STAGE_EXTRACT=$(SLICE_BUILD)/route/hjp_slice.spef \
	  $(call slice_run,flow/common/report_timing.tcl,route_timing) > $(SLICE_BUILD)/route/timing.rpt
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_BUILD)/route/hjp_slice.def PICTURE_ROUTES=1 \
	  PICTURE=$(SLICE_BUILD)/route/hjp_slice_rgb.png PICTURE_RESOLUTION=0.27 \
	  $(SLICE_MAKE) OPENROAD_EXE=openroad run RUN_SCRIPT=$(abspath flow/common/picture.tcl) \
	  RUN_LOG_NAME_STEM=route_picture_small
	python3 flow/common/png_palette.py $(SLICE_BUILD)/route/hjp_slice_rgb.png $(SLICE_BUILD)/route/hjp_slice_small.png
	cp $< $@

# FINAL LAYOUT
# The GDS is streamed from the flow's results folder, because the KLayout
# technology finds its LEFs relative to the DEF. Every pin must lie on
# metal of its layer, since the top's wires may end anywhere on it.
$(SLICE_BUILD)/final.done: $(SLICE_BUILD)/stamps/final.hash $(SLICE_BUILD)/route.done
	rm -f $(SLICE_BUILD)/views.done
	mkdir -p $(SLICE_BUILD)/final
	$(SLICE_ORFS) do-finish do-gds
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_BUILD)/final/hjp_slice.def
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_BUILD)/final/hjp_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_BUILD)/final/hjp_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_BUILD)/final/hjp_slice.spef
	python3 flow/common/check_pin_cover.py --gds $(SLICE_BUILD)/final/hjp_slice.gds \
	  --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	STAGE_ODB=$(SLICE_RESULTS)/6_final.odb STAGE_SDC=$(abspath $(SLICE_SDC)) STAGE_TREE=1 \
	  STAGE_SPEF=$(SLICE_BUILD)/final/hjp_slice.spef \
	  $(call slice_run,flow/common/report_timing.tcl,final_timing) > $(SLICE_BUILD)/final/timing.rpt
	for corner in slow typical fast; do \
	  STAGE_ODB=$(SLICE_RESULTS)/6_final.odb STAGE_SDC=$(abspath $(SLICE_SDC)) \
	    STAGE_SPEF=$(SLICE_BUILD)/final/hjp_slice.spef \
	    $(call slice_run,flow/common/report_clock.tcl,final_clock_$$corner) CORNERS=$$corner \
	    > $(SLICE_BUILD)/final/clock_$$corner.rpt || exit 1; \
	done
	cp $< $@

# HAND-OFF VIEWS
# One session for each mode and corner (slice_write_views in flow/views.mk),
# so that each view has its own corner's delays. The kit has one set of
# extraction rules, so the three SPEF files hold the same extraction.
$(SLICE_BUILD)/views.done: $(SLICE_BUILD)/stamps/views.hash $(SLICE_BUILD)/final.done
	$(call slice_write_views,$(SLICE_RESULTS)/6_final.odb,$(SLICE_BUILD)/final/hjp_slice.spef,$(SLICE_BUILD)/views)
	for corner in slow typical fast; do \
	  cp $(SLICE_BUILD)/final/hjp_slice.spef $(SLICE_BUILD)/views/hjp_slice_$$corner.spef || exit 1; \
	done
	cp $(SLICE_BUILD)/final/hjp_slice.v $(SLICE_BUILD)/final/hjp_slice.gds $(SLICE_BUILD)/views/
	cp $< $@

FORCE:

# FLOORPLAN AND SCAN CHECK
SLICE_CHECK_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_LEF)/fakeregfile_64x64.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef

.PHONY: slice-check
slice-check: $(SLICE_BUILD)/place.done
	python3 scripts/check_floorplan.py --def $(SLICE_BUILD)/place/hjp_slice.def \
	  $(addprefix --lef ,$(SLICE_CHECK_LEFS)) --config $(SLICE_CONFIG) \
	  --plan $(SLICE_BUILD)/floorplan/floorplan.json
