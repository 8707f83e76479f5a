# RELEASE 1.3
# rtl/ and tb/ stay as released. The patches of release 1.1 and then those of
# release 1.3 are applied to copies under build/errata/src. The ECO's added
# logic is synthesized alone and put into the routed slice of release 1.2,
# and the top of release 1.2 is extracted and merged again with the new
# slice.
ERRATA_PATCHES := eco/rtl.patch eco/tb.patch eco/rtl_1_3.patch eco/tb_1_3.patch
ERRATA_SLICE := $(abspath $(ERRATA_BUILD)/hjp_slice)
ERRATA_ENGINE := $(abspath $(ERRATA_BUILD)/hjp_engine)
ERRATA_SLICE_RESULTS := $(SLICE_BUILD)/orfs/results/asap7/hjp_slice/errata
ERRATA_SLICE_BASE := $(ECO_SLICE_RESULTS)
ERRATA_CELL_NETLIST := $(ERRATA_SYNTH_DIR)/slice_errata/slice_errata.v

.PHONY: errata errata-sources errata-synth errata-slice errata-slice-views errata-engine errata-engine-views

errata: errata-synth errata-slice errata-slice-views errata-engine errata-engine-views

# PATCHED SOURCES
errata-sources: $(ERRATA_SOURCES_STAMP)

$(ERRATA_SOURCES_STAMP): FORCE
	@mkdir -p $(ERRATA_BUILD)
	@{ cat $(ERRATA_PATCHES); sha256sum $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.svh)); } | sha256sum > $@.new
	@if cmp -s $@.new $@ && [ -d $(ERRATA_SRC)/rtl ]; then \
	  rm $@.new; \
	else \
	  rm -rf $(ERRATA_SRC).new && mkdir -p $(ERRATA_SRC).new && cp -r rtl tb $(ERRATA_SRC).new/ && \
	  for patch in $(ERRATA_PATCHES); do patch -s -p1 -d $(ERRATA_SRC).new < $$patch || exit 1; done && \
	  rm -rf $(ERRATA_SRC) && mv $(ERRATA_SRC).new $(ERRATA_SRC) && mv $@.new $@ && \
	  echo "errata: patched sources written"; \
	fi

errata-synth: $(ERRATA_SYNTH_DIR)/hjp_slice/hjp_slice.v $(ERRATA_CELL_NETLIST)

# SLICE ECO
# The script adds the synthesized cells to the routed slice of release 1.2
# with every cell of the start locked, changes the pins that the errata need,
# routes the changed nets and fills again. The flow's last step then
# extracts the slice and streams its GDS, as in the full flow.
ERRATA_SLICE_INPUTS := $(ERRATA_CELL_NETLIST) flow/eco/eco_cells.py flow/eco/slice_errata.tcl \
  flow/common/scan.tcl $(ECO_SLICE)/final.done
ERRATA_SLICE_SETTINGS := ECO_PREFIX=eco_errata_ ECO_SCOPE=u_scoreboard ECO_SCOPE_WAIT=u_regs \
  ECO_REQUEST_TAP=eco_waits_tap_request_enable ECO_ID_PREFIX=eco_waits_ ECO_ID_FROM=8 \
  ECO_TAP_BUFFER=BUFx2_ASAP7_75t_L
ERRATA_SLICE_ORFS = $(SLICE_ORFS) FLOW_VARIANT=errata

errata-slice: $(ERRATA_SLICE)/final.done

$(ERRATA_SLICE)/stamps/eco.hash: $(ERRATA_SLICE_INPUTS) FORCE
	@mkdir -p $(dir $@)
	@{ cat $(ERRATA_SLICE_INPUTS); echo '$(ERRATA_SLICE_SETTINGS)'; $(PNR_EXE) -version; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ERRATA_SLICE)/final.done: $(ERRATA_SLICE)/stamps/eco.hash $(ECO_SLICE)/final.done
	rm -rf $(ERRATA_SLICE)/work $(ERRATA_SLICE)/final $(ERRATA_SLICE)/views.done $(ERRATA_SLICE_RESULTS)
	mkdir -p $(ERRATA_SLICE)/work $(ERRATA_SLICE)/final $(ERRATA_SLICE_RESULTS)
	python3 flow/eco/eco_cells.py --netlist $(ERRATA_CELL_NETLIST) --module slice_errata \
	  --out $(ERRATA_SLICE)/work/eco_cells.tcl
	cp $(ERRATA_SLICE_BASE)/5_route.sdc $(ERRATA_SLICE_BASE)/6_1_fill.sdc $(ERRATA_SLICE_RESULTS)/
	$(ERRATA_SLICE_SETTINGS) ECO_START_ODB=$(ERRATA_SLICE_BASE)/6_final.odb ECO_CELLS=$(ERRATA_SLICE)/work/eco_cells.tcl \
	  ECO_REPORT=$(ERRATA_SLICE)/eco_report.txt ECO_WORK=$(ERRATA_SLICE)/work ECO_ODB=$(ERRATA_SLICE_RESULTS)/6_1_fill.odb \
	  $(ERRATA_SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/eco/slice_errata.tcl) RUN_LOG_NAME_STEM=errata
	$(ERRATA_SLICE_ORFS) do-6_final.sdc do-6_report do-gds
	cp $(ERRATA_SLICE_RESULTS)/6_final.def $(ERRATA_SLICE)/final/hjp_slice.def
	cp $(ERRATA_SLICE_RESULTS)/6_final.gds $(ERRATA_SLICE)/final/hjp_slice.gds
	cp $(ERRATA_SLICE_RESULTS)/6_final.v $(ERRATA_SLICE)/final/hjp_slice.v
	cp $(ERRATA_SLICE_RESULTS)/6_final.spef $(ERRATA_SLICE)/final/hjp_slice.spef
	python3 flow/common/check_pin_cover.py --gds $(ERRATA_SLICE)/final/hjp_slice.gds \
	  --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	STAGE_ODB=$(ERRATA_SLICE_RESULTS)/6_final.odb STAGE_SDC=$(abspath $(SLICE_SDC)) STAGE_TREE=1 \
	  STAGE_SPEF=$(ERRATA_SLICE)/final/hjp_slice.spef \
	  $(ERRATA_SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/report_timing.tcl) RUN_LOG_NAME_STEM=errata_timing \
	  > $(ERRATA_SLICE)/final/timing.rpt
	for corner in slow typical fast; do \
	  STAGE_ODB=$(ERRATA_SLICE_RESULTS)/6_final.odb STAGE_SDC=$(abspath $(SLICE_SDC)) \
	    STAGE_SPEF=$(ERRATA_SLICE)/final/hjp_slice.spef \
	    $(ERRATA_SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/report_clock.tcl) \
	    RUN_LOG_NAME_STEM=errata_clock_$$corner CORNERS=$$corner > $(ERRATA_SLICE)/final/clock_$$corner.rpt || exit 1; \
	done
	cp $< $@

# SLICE VIEWS
# The abstract and timing views of the changed slice, one session a corner.
ERRATA_SLICE_VIEW_INPUTS := $(ERRATA_SLICE)/final.done flow/common/write_views.tcl flow/common/write_stage.tcl flow/views.mk

errata-slice-views: $(ERRATA_SLICE)/views.done

$(ERRATA_SLICE)/stamps/views.hash: $(ERRATA_SLICE)/final.done FORCE
	@mkdir -p $(dir $@)
	@cat $(ERRATA_SLICE_VIEW_INPUTS) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ERRATA_SLICE)/views.done: $(ERRATA_SLICE)/stamps/views.hash
	rm -rf $(ERRATA_SLICE)/views $(ERRATA_SLICE)/handoff
	mkdir -p $(ERRATA_SLICE)/handoff
	$(call slice_write_views,$(ERRATA_SLICE_RESULTS)/6_final.odb,$(ERRATA_SLICE)/final/hjp_slice.spef,$(ERRATA_SLICE)/views,errata_abstract)
	cp $(ERRATA_SLICE)/final/hjp_slice.v $(ERRATA_SLICE)/final/hjp_slice.gds $(ERRATA_SLICE)/views/
	$(VIEW_STAMP) --kind lef --header "Generated by make errata-slice-views from the slice of release 1.3." \
	  $(ERRATA_SLICE)/views/hjp_slice.lef $(ERRATA_SLICE)/handoff/hjp_slice.lef
	for corner in slow typical fast; do \
	  $(VIEW_STAMP) --kind lib --header "Generated by make errata-slice-views from the slice of release 1.3 at the $$corner corner." \
	    $(ERRATA_SLICE)/views/hjp_slice_$$corner.lib $(ERRATA_SLICE)/handoff/hjp_slice_$$corner.lib || exit 1; \
	  $(VIEW_STAMP) --kind lib \
	    --header "Generated by make errata-slice-views from the slice of release 1.3 in shift mode at the $$corner corner." \
	    $(ERRATA_SLICE)/views/hjp_slice_shift_$$corner.lib $(ERRATA_SLICE)/handoff/hjp_slice_shift_$$corner.lib || exit 1; \
	done
	cp $< $@

# ENGINE
# The top's database is that of release 1.2. With the new slice views it is
# extracted and timed again, and its GDS is merged with the new slice.
ERRATA_ENGINE_RESULTS := $(RECOVERY_ENGINE)/results/asap7/hjp_engine/errata
ERRATA_ENGINE_ORFS = $(MAKE) --no-print-directory errata-engine-orfs $(RECOVERY_ARGS) ENGINE_VARIANT=errata \
  ENGINE_SLICE_VIEWS=$(ERRATA_SLICE)/views ENGINE_SLICE_GDS=$(ERRATA_SLICE)/final/hjp_slice.gds

.PHONY: errata-engine-orfs errata-engine-same
errata-engine-orfs:
	$(ENGINE_ORFS) $(ORFS_TARGETS)

errata-engine: $(ERRATA_ENGINE)/final.done

$(ERRATA_ENGINE)/final.done: $(ERRATA_SLICE)/views.done $(RECOVERY_ENGINE)/final/hjp_engine.gds
	rm -rf $(ERRATA_ENGINE) $(ERRATA_ENGINE_RESULTS)
	mkdir -p $(ERRATA_ENGINE)/final $(ERRATA_ENGINE_RESULTS)
	cmp $(ERRATA_SLICE)/views/hjp_slice.lef $(ECO_SLICE)/views/hjp_slice.lef
	cp $(RECOVERY_RESULTS)/6_final.odb $(ERRATA_ENGINE_RESULTS)/6_1_fill.odb
	cp $(RECOVERY_RESULTS)/5_route.sdc $(RECOVERY_RESULTS)/6_1_fill.sdc $(ERRATA_ENGINE_RESULTS)/
	$(ERRATA_ENGINE_ORFS) ORFS_TARGETS='do-6_final.sdc do-6_report do-gds'
	cp $(ERRATA_ENGINE_RESULTS)/6_final.def $(ERRATA_ENGINE)/final/hjp_engine.def
	cp $(ERRATA_ENGINE_RESULTS)/6_final.v $(ERRATA_ENGINE)/final/hjp_engine.v
	cp $(ERRATA_ENGINE_RESULTS)/6_final.gds $(ERRATA_ENGINE)/final/hjp_engine.gds
	cp $(ERRATA_ENGINE_RESULTS)/6_final.spef $(ERRATA_ENGINE)/final/hjp_engine.spef
	$(MAKE) --no-print-directory errata-engine-same
	touch $@

# The top's layout and netlist after the ECO must equal those of release
# 1.2, which sign-off's frozen check cannot judge, since it refuses a start
# that equals the final layout.
ERRATA_ENGINE_START ?= $(RECOVERY_ENGINE)/final
errata-engine-same:
	cmp $(ERRATA_ENGINE_START)/hjp_engine.def $(ERRATA_ENGINE)/final/hjp_engine.def
	cmp $(ERRATA_ENGINE_START)/hjp_engine.v $(ERRATA_ENGINE)/final/hjp_engine.v
	@echo "PASS the top's DEF and netlist after the ECO equal those of release 1.2"

# ENGINE VIEWS
errata-engine-views: $(ERRATA_ENGINE)/final.done
	$(MAKE) --no-print-directory engine-view-files $(RECOVERY_ARGS) ENGINE_VARIANT=errata \
	  ENGINE_VIEW_TARGET=errata-engine-views \
	  ENGINE_VIEW_ODB=$(ERRATA_ENGINE_RESULTS)/6_final.odb ENGINE_VIEW_SPEF=$(ERRATA_ENGINE)/final/hjp_engine.spef \
	  ENGINE_VIEWS=$(ERRATA_ENGINE)/views ENGINE_VIEW_WORK=$(ERRATA_ENGINE)/views.work \
	  ENGINE_SLICE_VIEWS=$(ERRATA_SLICE)/views ENGINE_SLICE_GDS=$(ERRATA_SLICE)/final/hjp_slice.gds

# COMMITTED VIEWS
.PHONY: errata-views handoff-errata
errata-views: errata-slice-views errata-engine-views
	mkdir -p views/errata/hjp_slice views/errata/hjp_engine
	cp $(addprefix $(ERRATA_SLICE)/handoff/,$(VIEWS_SLICE_FILES)) views/errata/hjp_slice/
	cp $(addprefix $(ERRATA_ENGINE)/views/,$(VIEWS_ENGINE_FILES)) views/errata/hjp_engine/

# HAND-OFF VIEWS OF RELEASE 1.3
handoff-errata: errata-slice-views errata-engine-views
	mkdir -p $(HANDOFF)/errata/hjp_slice $(HANDOFF)/errata/hjp_engine
	cp $(ERRATA_SLICE)/handoff/hjp_slice.lef $(ERRATA_SLICE)/handoff/hjp_slice_*.lib \
	  $(ERRATA_SLICE)/final/hjp_slice.v $(ERRATA_SLICE)/final/hjp_slice.spef \
	  $(ERRATA_SLICE)/final/hjp_slice.gds $(ERRATA_SLICE)/final/hjp_slice.def \
	  $(SLICE_SDC) $(HANDOFF)/errata/hjp_slice/
	cp $(ERRATA_ENGINE)/views/hjp_engine.lef $(ERRATA_ENGINE)/views/hjp_engine_*.lib \
	  $(ERRATA_ENGINE)/views/hjp_engine_*.sdc \
	  $(ERRATA_ENGINE)/final/hjp_engine.v $(ERRATA_ENGINE)/final/hjp_engine.spef \
	  $(ERRATA_ENGINE)/final/hjp_engine.gds $(ERRATA_ENGINE)/final/hjp_engine.def \
	  $(HANDOFF)/errata/hjp_engine/

# PICTURE OF THE ECO
# The added cells and their wires on the routed slice, for the run record.
.PHONY: errata-picture
errata-picture: $(ERRATA_SLICE)/final.done
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ERRATA_SLICE)/final/hjp_slice.def \
	  PICTURE=$(ERRATA_SLICE)/final/errata_area_rgb.png PICTURE_RESOLUTION=0.04 $(ERRATA_SLICE_SETTINGS) \
	  $(SLICE_MAKE) FLOW_VARIANT=errata OPENROAD_EXE=openroad run RUN_SCRIPT=$(abspath flow/eco/eco_picture.tcl) \
	  RUN_LOG_NAME_STEM=errata_picture
	python3 flow/common/png_palette.py $(ERRATA_SLICE)/final/errata_area_rgb.png $(ERRATA_SLICE)/final/errata_area.png

# CROSSTALK ESTIMATE OF RELEASE 1.3
# The bound of flow/crosstalk.mk on the slice of release 1.3, the top of
# release 1.2 and both flat, with the extractions of their sign-off runs, in
# func, shift and mbist. The top reads the slice's views of release 1.3, and
# flat timing the top's reference registers of each mode.
.PHONY: errata-crosstalk errata-crosstalk-check
ERRATA_CROSSTALK_SETTINGS = CROSSTALK_RELEASE=1_3 \
  CROSSTALK_SLICE_NETLIST=$(ERRATA_SLICE)/final/hjp_slice.v CROSSTALK_SLICE_DEF=$(ERRATA_SLICE)/final/hjp_slice.def \
  CROSSTALK_SLICE_PARASITICS=$(abspath $(BUILD))/signoff/hjp_slice_errata/parasitics \
  CROSSTALK_SLICE_VIEWS=$(ERRATA_SLICE)/views \
  CROSSTALK_ENGINE_NETLIST=$(ERRATA_ENGINE)/final/hjp_engine.v CROSSTALK_ENGINE_DEF=$(ERRATA_ENGINE)/final/hjp_engine.def \
  CROSSTALK_ENGINE_PARASITICS=$(abspath $(BUILD))/signoff/hjp_engine_errata/parasitics \
  CROSSTALK_ENGINE_REFERENCE=$(ERRATA_ENGINE)/views.work CROSSTALK_MODES='func shift mbist'
errata-crosstalk:
	$(MAKE) --no-print-directory crosstalk $(ERRATA_CROSSTALK_SETTINGS)

errata-crosstalk-check:
	$(MAKE) --no-print-directory crosstalk-check $(ERRATA_CROSSTALK_SETTINGS)
