# ECO OF RELEASE 1.1
# rtl/ and tb/ stay as released. The patches in eco/ are applied to copies
# under build/eco/src, the added logic is synthesized alone and placed and
# routed into the routed slice of release 1.0, and the engine's own database
# is extracted and merged again with the new slice.
ECO_SLICE := $(abspath $(ECO_BUILD)/hjp_slice)
ECO_ENGINE := $(abspath $(ECO_BUILD)/hjp_engine)
ECO_SLICE_RESULTS := $(SLICE_BUILD)/orfs/results/asap7/hjp_slice/eco
ECO_SLICE_BASE := $(SLICE_RESULTS)
ECO_CELL_NETLIST := $(ECO_SYNTH_DIR)/entry_waits/entry_waits.v
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco eco-sources eco-synth eco-slice eco-slice-views eco-engine eco-engine-views eco-views

eco: eco-synth eco-slice eco-slice-views eco-engine

# PATCHED SOURCES
eco-sources: $(ECO_SOURCES_STAMP)

$(ECO_SOURCES_STAMP): FORCE
	@mkdir -p $(ECO_BUILD)
	@{ cat $(ECO_PATCHES); sha256sum $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.svh)); } | sha256sum > $@.new
	@if cmp -s $@.new $@ && [ -d $(ECO_SRC)/rtl ]; then \
	  rm $@.new; \
	else \
	  rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new && cp -r rtl tb $(ECO_SRC).new/ && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).new < $$patch || exit 1; done && \
	  rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC) && mv $@.new $@ && \
	  echo "eco: patched sources written"; \
	fi

eco-synth: $(ECO_SYNTH_DIR)/hjp_slice/hjp_slice.v $(ECO_CELL_NETLIST)

# SLICE ECO
# The ECO script adds the synthesized cells to the routed slice of release
# 1.0 with every cell of the start locked, routes the changed nets and fills
# again. The flow's last step then extracts it and streams the GDS, as in the
# full flow.
ECO_SLICE_INPUTS := $(ECO_CELL_NETLIST) flow/eco/eco_cells.py flow/eco/slice_eco.tcl \
  flow/common/scan.tcl $(SLICE_BUILD)/stamps/final.hash
ECO_SLICE_SETTINGS := ECO_PREFIX=eco_waits_ ECO_SCOPE=u_regs ECO_BUFFERED_TAPS=request_enable \
  ECO_TAP_BUFFER=BUFx2_ASAP7_75t_L ECO_CLOCK_BUFFER=BUFx8_ASAP7_75t_L ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_L
ECO_SLICE_ORFS = $(SLICE_ORFS) FLOW_VARIANT=eco

eco-slice: $(ECO_SLICE)/final.done

# The stamp hashes the inputs' content and the settings.
$(ECO_SLICE)/stamps/eco.hash: $(ECO_SLICE_INPUTS) FORCE
	@mkdir -p $(dir $@)
	@{ cat $(ECO_SLICE_INPUTS); echo '$(ECO_SLICE_SETTINGS)'; $(PNR_EXE) -version; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SLICE)/final.done: $(ECO_SLICE)/stamps/eco.hash $(SLICE_BUILD)/final.done
	rm -rf $(ECO_SLICE)/work $(ECO_SLICE)/final $(ECO_SLICE)/views.done $(ECO_SLICE_RESULTS)
	mkdir -p $(ECO_SLICE)/work $(ECO_SLICE)/final $(ECO_SLICE_RESULTS)
	python3 flow/eco/eco_cells.py --netlist $(ECO_CELL_NETLIST) --module entry_waits \
	  --out $(ECO_SLICE)/work/eco_cells.tcl
	cp $(ECO_SLICE_BASE)/5_route.sdc $(ECO_SLICE_BASE)/6_1_fill.sdc $(ECO_SLICE_RESULTS)/
	$(ECO_SLICE_SETTINGS) ECO_START_ODB=$(ECO_SLICE_BASE)/6_final.odb ECO_CELLS=$(ECO_SLICE)/work/eco_cells.tcl \
	  ECO_REPORT=$(ECO_SLICE)/eco_report.txt ECO_WORK=$(ECO_SLICE)/work ECO_ODB=$(ECO_SLICE_RESULTS)/6_1_fill.odb \
	  $(ECO_SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/eco/slice_eco.tcl) RUN_LOG_NAME_STEM=eco
	$(ECO_SLICE_ORFS) do-6_final.sdc do-6_report do-gds
	cp $(ECO_SLICE_RESULTS)/6_final.def $(ECO_SLICE)/final/hjp_slice.def
	cp $(ECO_SLICE_RESULTS)/6_final.gds $(ECO_SLICE)/final/hjp_slice.gds
	cp $(ECO_SLICE_RESULTS)/6_final.v $(ECO_SLICE)/final/hjp_slice.v
	cp $(ECO_SLICE_RESULTS)/6_final.spef $(ECO_SLICE)/final/hjp_slice.spef
	python3 flow/common/check_pin_cover.py --gds $(ECO_SLICE)/final/hjp_slice.gds \
	  --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	STAGE_ODB=$(ECO_SLICE_RESULTS)/6_final.odb STAGE_SDC=$(abspath $(SLICE_SDC)) STAGE_TREE=1 \
	  STAGE_SPEF=$(ECO_SLICE)/final/hjp_slice.spef \
	  $(ECO_SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/report_timing.tcl) RUN_LOG_NAME_STEM=eco_timing \
	  > $(ECO_SLICE)/final/timing.rpt
	for corner in slow typical fast; do \
	  STAGE_ODB=$(ECO_SLICE_RESULTS)/6_final.odb STAGE_SDC=$(abspath $(SLICE_SDC)) \
	    STAGE_SPEF=$(ECO_SLICE)/final/hjp_slice.spef \
	    $(ECO_SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/report_clock.tcl) \
	    RUN_LOG_NAME_STEM=eco_clock_$$corner CORNERS=$$corner > $(ECO_SLICE)/final/clock_$$corner.rpt || exit 1; \
	done
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_SLICE)/final/hjp_slice.def \
	  PICTURE=$(ECO_SLICE)/final/eco_area_rgb.png PICTURE_RESOLUTION=0.04 $(ECO_SLICE_SETTINGS) \
	  $(SLICE_MAKE) FLOW_VARIANT=eco OPENROAD_EXE=openroad run RUN_SCRIPT=$(abspath flow/eco/eco_picture.tcl) \
	  RUN_LOG_NAME_STEM=eco_picture
	python3 flow/common/png_palette.py $(ECO_SLICE)/final/eco_area_rgb.png $(ECO_SLICE)/final/eco_area.png
	cp $< $@

# SLICE VIEWS
# The abstract and timing views of the changed slice, one session a corner,
# as the full flow writes them.
eco-slice-views: $(ECO_SLICE)/views.done

# As every stage, the views are written again when their inputs' content
# changes, not their dates.
ECO_SLICE_VIEW_INPUTS := $(ECO_SLICE)/final.done flow/common/write_views.tcl flow/common/write_stage.tcl flow/views.mk

$(ECO_SLICE)/stamps/views.hash: $(ECO_SLICE)/final.done FORCE
	@mkdir -p $(dir $@)
	@cat $(ECO_SLICE_VIEW_INPUTS) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SLICE)/views.done: $(ECO_SLICE)/stamps/views.hash
	rm -rf $(ECO_SLICE)/views $(ECO_SLICE)/handoff
	mkdir -p $(ECO_SLICE)/handoff
	$(call slice_write_views,$(ECO_SLICE_RESULTS)/6_final.odb,$(ECO_SLICE)/final/hjp_slice.spef,$(ECO_SLICE)/views,eco_abstract)
	cp $(ECO_SLICE)/final/hjp_slice.v $(ECO_SLICE)/final/hjp_slice.gds $(ECO_SLICE)/views/
	$(VIEW_STAMP) --kind lef --header "Generated by make eco-slice-views from the slice after its ECO." \
	  $(ECO_SLICE)/views/hjp_slice.lef $(ECO_SLICE)/handoff/hjp_slice.lef
	for corner in slow typical fast; do \
	  $(VIEW_STAMP) --kind lib --header "Generated by make eco-slice-views from the slice after its ECO at the $$corner corner." \
	    $(ECO_SLICE)/views/hjp_slice_$$corner.lib $(ECO_SLICE)/handoff/hjp_slice_$$corner.lib || exit 1; \
	  $(VIEW_STAMP) --kind lib \
	    --header "Generated by make eco-slice-views from the slice after its ECO in shift mode at the $$corner corner." \
	    $(ECO_SLICE)/views/hjp_slice_shift_$$corner.lib $(ECO_SLICE)/handoff/hjp_slice_shift_$$corner.lib || exit 1; \
	done
	cp $< $@

# ENGINE
# The engine's database is that of release 1.0. With the new slice views it
# is extracted and timed again, and its GDS is merged with the new slice.
ECO_ENGINE_RESULTS := $(ENGINE_WORK)/results/asap7/hjp_engine/eco
ECO_ENGINE_BASE := $(ENGINE_WORK)/results/asap7/hjp_engine/base
ECO_ENGINE_ORFS = $(ENGINE_ORFS) FLOW_VARIANT=eco \
  ENGINE_SLICE_LIB_SLOW=$(ECO_SLICE)/views/hjp_slice_slow.lib \
  ENGINE_SLICE_LIB_TYPICAL=$(ECO_SLICE)/views/hjp_slice_typical.lib \
  ENGINE_SLICE_LIB_FAST=$(ECO_SLICE)/views/hjp_slice_fast.lib \
  ENGINE_SLICE_GDS=$(ECO_SLICE)/final/hjp_slice.gds

eco-engine: $(ECO_ENGINE)/final.done

$(ECO_ENGINE)/final.done: $(ECO_SLICE)/views.done $(ENGINE_WORK)/final/hjp_engine.gds
	rm -rf $(ECO_ENGINE) $(ECO_ENGINE_RESULTS)
	mkdir -p $(ECO_ENGINE)/final $(ECO_ENGINE_RESULTS)
	cmp $(ECO_SLICE)/views/hjp_slice.lef $(SLICE_BUILD)/views/hjp_slice.lef
	cp $(ECO_ENGINE_BASE)/6_final.odb $(ECO_ENGINE_RESULTS)/6_1_fill.odb
	cp $(ECO_ENGINE_BASE)/5_route.sdc $(ECO_ENGINE_BASE)/6_1_fill.sdc $(ECO_ENGINE_RESULTS)/
	$(ECO_ENGINE_ORFS) do-6_final.sdc do-6_report do-gds
	cp $(ECO_ENGINE_RESULTS)/6_final.def $(ECO_ENGINE)/final/hjp_engine.def
	cp $(ECO_ENGINE_RESULTS)/6_final.v $(ECO_ENGINE)/final/hjp_engine.v
	cp $(ECO_ENGINE_RESULTS)/6_final.gds $(ECO_ENGINE)/final/hjp_engine.gds
	cp $(ECO_ENGINE_RESULTS)/6_final.spef $(ECO_ENGINE)/final/hjp_engine.spef
	$(MAKE) --no-print-directory eco-engine-same
	$(ECO_ENGINE_ORFS) run RUN_SCRIPT=$(ENGINE_FLOW_DIR)/report_timing.tcl \
	  ENGINE_STAGE=6_final ENGINE_REPORT_NAME=eco_final RUN_LOG_NAME_STEM=eco_final_timing
	cp $(ENGINE_WORK)/reports/asap7/hjp_engine/eco/engine_eco_final_timing.rpt $(ECO_ENGINE)/final/timing.rpt
	touch $@

# The engine's layout and netlist after the ECO must equal those of release
# 1.0. Sign-off's frozen check cannot judge this, since it refuses a start
# that equals the final layout.
ECO_ENGINE_START ?= $(ENGINE_WORK)/final
.PHONY: eco-engine-same
eco-engine-same:
	cmp $(ECO_ENGINE_START)/hjp_engine.def $(ECO_ENGINE)/final/hjp_engine.def
	cmp $(ECO_ENGINE_START)/hjp_engine.v $(ECO_ENGINE)/final/hjp_engine.v
	@echo "PASS the engine's DEF and netlist after the ECO equal those of release 1.0"

# ENGINE VIEWS
# The engine's views as engine-views writes them, from the engine after the
# ECO and with the new slice's views.
eco-engine-views: $(ECO_ENGINE)/final.done
	$(MAKE) --no-print-directory engine-view-files ENGINE_VARIANT=eco ENGINE_VIEW_TARGET=eco-engine-views \
	  ENGINE_VIEW_ODB=$(ECO_ENGINE_RESULTS)/6_final.odb ENGINE_VIEW_SPEF=$(ECO_ENGINE)/final/hjp_engine.spef \
	  ENGINE_VIEWS=$(ECO_ENGINE)/views ENGINE_VIEW_WORK=$(ECO_ENGINE)/views.work \
	  ENGINE_SLICE_VIEWS=$(ECO_SLICE)/views ENGINE_SLICE_GDS=$(ECO_SLICE)/final/hjp_slice.gds

# COMMITTED VIEWS
# The slice's and the engine's abstract, the slice's timing views and the
# engine's constraints of release 1.1, as the views target does for 1.0.
eco-views: eco-slice-views eco-engine-views
	mkdir -p views/eco/hjp_slice views/eco/hjp_engine
	cp $(addprefix $(ECO_SLICE)/handoff/,$(VIEWS_SLICE_FILES)) views/eco/hjp_slice/
	cp $(addprefix $(ECO_ENGINE)/views/,$(VIEWS_ENGINE_FILES)) views/eco/hjp_engine/

# HAND-OFF VIEWS OF RELEASE 1.1
.PHONY: handoff-eco
handoff-eco: eco eco-engine-views
	mkdir -p $(HANDOFF)/eco/hjp_slice $(HANDOFF)/eco/hjp_engine
	cp $(ECO_SLICE)/handoff/hjp_slice.lef $(ECO_SLICE)/handoff/hjp_slice_*.lib \
	  $(ECO_SLICE)/final/hjp_slice.v $(ECO_SLICE)/final/hjp_slice.spef \
	  $(ECO_SLICE)/final/hjp_slice.gds $(ECO_SLICE)/final/hjp_slice.def \
	  $(SLICE_SDC) $(HANDOFF)/eco/hjp_slice/
	cp $(ECO_ENGINE)/views/hjp_engine.lef $(ECO_ENGINE)/views/hjp_engine_*.lib \
	  $(ECO_ENGINE)/views/hjp_engine_*.sdc \
	  $(ECO_ENGINE)/final/hjp_engine.v $(ECO_ENGINE)/final/hjp_engine.spef \
	  $(ECO_ENGINE)/final/hjp_engine.gds $(ECO_ENGINE)/final/hjp_engine.def \
	  $(HANDOFF)/eco/hjp_engine/
