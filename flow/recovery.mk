# RELEASE 1.2
# A new top from the released RTL on the slice of release 1.1, taken as the
# ECO left it (database, views and GDS). The top runs the full flow again,
# with the settings of flow/hjp_engine/settings_1_2.mk read after its
# configuration. Its outline, pins and pin order are those of release 1.1.
RECOVERY_BUILD := $(BUILD)/recovery
RECOVERY_ENGINE := $(abspath $(RECOVERY_BUILD)/hjp_engine)
RECOVERY_SETTINGS := $(abspath flow/hjp_engine/settings_1_2.mk)
RECOVERY_SETTINGS_INPUTS := $(abspath flow/hjp_engine/scan_outputs.tcl flow/hjp_engine/post_route.tcl flow/hjp_engine/ring_hold.tcl) \
  $(PNR_TIMING_AIM_TCL) $(ENGINE_ROUTED_REPAIR_TCL)
RECOVERY_ARGS = ENGINE_WORK=$(RECOVERY_ENGINE) ENGINE_SLICE_VIEWS=$(ECO_SLICE)/views \
  ENGINE_SETTINGS=$(RECOVERY_SETTINGS) ENGINE_SETTINGS_INPUTS='$(RECOVERY_SETTINGS_INPUTS)' \
  ENGINE_SOURCES=$(abspath signoff/hjp_engine_recovery.sources.toml)
RECOVERY_RESULTS := $(RECOVERY_ENGINE)/results/asap7/hjp_engine/base

.PHONY: recovery recovery-place recovery-cts recovery-route recovery-engine recovery-engine-views
.PHONY: recovery-cause recovery-repeaters recovery-views

recovery: recovery-engine recovery-engine-views

recovery-place: eco-slice-views
	$(MAKE) --no-print-directory engine-place $(RECOVERY_ARGS)

recovery-cts: eco-slice-views
	$(MAKE) --no-print-directory engine-cts $(RECOVERY_ARGS)

recovery-route: eco-slice-views
	$(MAKE) --no-print-directory engine-route $(RECOVERY_ARGS)

recovery-engine: eco-slice-views
	$(MAKE) --no-print-directory engine-sources $(RECOVERY_ARGS)

recovery-engine-views: recovery-engine
	$(MAKE) --no-print-directory engine-view-files $(RECOVERY_ARGS) ENGINE_VIEW_TARGET=recovery-engine-views

# COMMITTED VIEWS
recovery-views: recovery-engine-views
	mkdir -p views/recovery/hjp_engine
	cp $(addprefix $(RECOVERY_ENGINE)/views/,$(VIEWS_ENGINE_FILES)) views/recovery/hjp_engine/

# REPEATERS OF THE TOP
# The top's cells by class, with the buses that carry its repeaters, on the
# final DEF, held to the targets of release 1.2.
RECOVERY_MAX_REPEATERS ?= 9600
RECOVERY_MAX_PLACED ?= 34000
RECOVERY_DEF ?= $(RECOVERY_ENGINE)/final/hjp_engine.def
recovery-repeaters:
	python3 scripts/cell_classes.py --level hjp_engine=$(RECOVERY_DEF) --block hjp_slice \
	  --max-repeaters $(RECOVERY_MAX_REPEATERS) --max-placed $(RECOVERY_MAX_PLACED)

# CAUSE OF THE REPEATERS OF RELEASE 1.1
# On the routed top of release 1.1 with the slice views of its ECO: the
# repeaters are taken out, and the design is repaired again from its final
# placement, for limits and then for setup, on estimated wires. The settings
# of release 1.2 that bear on estimates can be given on the command line:
# ENGINE_LONG_NET_UM, ENGINE_LONG_NET_LAYERS, and ENGINE_TIMING_AIM_TCL, the
# file of the router's timing aim (PNR_TIMING_AIM_TCL of tools/tools.mk).
RECOVERY_CAUSE ?= $(abspath $(RECOVERY_BUILD)/cause/base)
recovery-cause: eco-slice-views
	mkdir -p $(RECOVERY_CAUSE)
	$(ENGINE_ORFS) run RUN_SCRIPT=$(ENGINE_FLOW_DIR)/repeater_cause.tcl ENGINE_STAGE=6_final \
	  $(if $(ENGINE_TIMING_AIM_TCL),ENGINE_TIMING_AIM_TCL=$(abspath $(ENGINE_TIMING_AIM_TCL))) \
	  ENGINE_CAUSE_DIR=$(RECOVERY_CAUSE) RUN_LOG_NAME_STEM=cause CORNERS=slow \
	  ENGINE_SLICE_LIB_SLOW=$(ECO_SLICE)/views/hjp_slice_slow.lib > $(RECOVERY_CAUSE)/cause.log
	cd scripts && python3 repeater_causes.py --built $(abspath $(ENGINE_WORK))/final/hjp_engine.def \
	  --stripped $(RECOVERY_CAUSE)/stripped.def --stripped-limits $(RECOVERY_CAUSE)/stripped_limits.rpt \
	  --design $(RECOVERY_CAUSE)/design.def --setup $(RECOVERY_CAUSE)/setup.def --block hjp_slice \
	  > $(RECOVERY_CAUSE)/buses.tsv
	cat $(RECOVERY_CAUSE)/*.txt $(RECOVERY_CAUSE)/buses.tsv

# HAND-OFF VIEWS OF RELEASE 1.2
# The slice's are those of release 1.1.
.PHONY: handoff-recovery
handoff-recovery: eco-slice-views recovery-engine-views
	mkdir -p $(HANDOFF)/recovery/hjp_slice $(HANDOFF)/recovery/hjp_engine
	cp $(ECO_SLICE)/handoff/hjp_slice.lef $(ECO_SLICE)/handoff/hjp_slice_*.lib \
	  $(ECO_SLICE)/final/hjp_slice.v $(ECO_SLICE)/final/hjp_slice.spef \
	  $(ECO_SLICE)/final/hjp_slice.gds $(ECO_SLICE)/final/hjp_slice.def \
	  $(SLICE_SDC) $(HANDOFF)/recovery/hjp_slice/
	cp $(RECOVERY_ENGINE)/views/hjp_engine.lef $(RECOVERY_ENGINE)/views/hjp_engine_*.lib \
	  $(RECOVERY_ENGINE)/views/hjp_engine_*.sdc \
	  $(RECOVERY_ENGINE)/final/hjp_engine.v $(RECOVERY_ENGINE)/final/hjp_engine.spef \
	  $(RECOVERY_ENGINE)/final/hjp_engine.gds $(RECOVERY_ENGINE)/final/hjp_engine.def \
	  $(HANDOFF)/recovery/hjp_engine/
