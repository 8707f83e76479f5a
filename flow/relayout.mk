# RELEASE 1.4
# Both levels laid out again from release 1.4's sources (the patched copy
# under build/relayout/src), with release 1.3's outlines, pins, pin order,
# partition and slice positions, so that the die's views stay
# pin-compatible. The changes are in doc/plan.rst, Layouts of release 1.4.
RELAYOUT_BUILD := $(BUILD)/relayout
RELAYOUT_SLICE := $(abspath $(RELAYOUT_BUILD)/hjp_slice)
RELAYOUT_ENGINE := $(abspath $(RELAYOUT_BUILD)/hjp_engine)
RELAYOUT_PATCHES := $(ERRATA_PATCHES) eco/rtl_1_4.patch eco/tb_1_4.patch

# PATCHED SOURCES
.PHONY: relayout-sources relayout-synth
relayout-sources: $(RELAYOUT_SOURCES_STAMP)

$(RELAYOUT_SOURCES_STAMP): FORCE
	@mkdir -p $(RELAYOUT_BUILD)
	@{ cat $(RELAYOUT_PATCHES); sha256sum $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.svh)); } | sha256sum > $@.new
	@if cmp -s $@.new $@ && [ -d $(RELAYOUT_SRC)/rtl ]; then \
	  rm $@.new; \
	else \
	  rm -rf $(RELAYOUT_SRC).new && mkdir -p $(RELAYOUT_SRC).new && cp -r rtl tb $(RELAYOUT_SRC).new/ && \
	  for patch in $(RELAYOUT_PATCHES); do patch -s -p1 -d $(RELAYOUT_SRC).new < $$patch || exit 1; done && \
	  rm -rf $(RELAYOUT_SRC) && mv $(RELAYOUT_SRC).new $(RELAYOUT_SRC) && mv $@.new $@ && \
	  echo "relayout: patched sources written"; \
	fi

relayout-synth: $(RELAYOUT_SYNTH_DIR)/hjp_slice/hjp_slice.v $(RELAYOUT_SYNTH_DIR)/hjp_engine/hjp_engine.v

# SLICE
RELAYOUT_SLICE_NETLIST := $(RELAYOUT_SYNTH_DIR)/hjp_slice/hjp_slice.v
RELAYOUT_SLICE_OUTLINE := 162.0 56.16
RELAYOUT_SLICE_INPUTS := flow/hjp_slice/config.mk flow/hjp_slice/post_route_bound.tcl \
  flow/common/clock_rule.tcl flow/common/bound_repair.tcl flow/common/extract_open.tcl \
  flow/hjp_slice/output_buffers.tcl scripts/scale_coupling.py $(BOUND_EFFORT_TCL)
RELAYOUT_SLICE_ARGS = SLICE_BUILD=$(RELAYOUT_SLICE) SLICE_NETLIST=$(RELAYOUT_SLICE_NETLIST) \
  SLICE_CONFIG=$(abspath flow/hjp_slice/config_1_4.mk) \
  SLICE_FLOORPLAN_ARGS='--die $(RELAYOUT_SLICE_OUTLINE)' SLICE_SETTINGS_INPUTS='$(RELAYOUT_SLICE_INPUTS)'

.PHONY: relayout relayout-slice relayout-slice-place relayout-slice-grt relayout-slice-route

relayout: relayout-slice relayout-engine

relayout-slice-place: $(RELAYOUT_SLICE_NETLIST)
	$(MAKE) --no-print-directory slice-place $(RELAYOUT_SLICE_ARGS)

relayout-slice-grt: $(RELAYOUT_SLICE_NETLIST)
	$(MAKE) --no-print-directory slice-grt $(RELAYOUT_SLICE_ARGS)

relayout-slice-route: $(RELAYOUT_SLICE_NETLIST)
	$(MAKE) --no-print-directory slice-route $(RELAYOUT_SLICE_ARGS)

relayout-slice: $(RELAYOUT_SLICE_NETLIST)
	$(MAKE) --no-print-directory slice-final $(RELAYOUT_SLICE_ARGS)

relayout-slice-views: relayout-slice

# CONTINUOUS INTEGRATION
# The slice of release 1.4 through placement, its floorplan check, and its
# placed netlist, chains stitched, against release 1.4's patched RTL.
.PHONY: relayout-slice-check relayout-eq-slice-flow
relayout-slice-check: relayout-slice-place
	$(MAKE) --no-print-directory slice-check $(RELAYOUT_SLICE_ARGS)

relayout-eq-slice-flow: relayout-slice-place
	$(MAKE) --no-print-directory eq-slice-flow SYNTH_DIR=$(RELAYOUT_SYNTH_DIR) hjp_slice_RTL='$(RELAYOUT_SLICE_RTL)' \
	  SLICE_NETLIST=$(RELAYOUT_SLICE_NETLIST) SLICE_FLOW_NETLIST=$(RELAYOUT_SLICE)/place/hjp_slice.v

# TOP
# Release 1.2's settings and hooks with those of release 1.4 read after
# them (flow/hjp_engine/settings_1_4.mk), on the new slice's views, from
# the top synthesized again from release 1.4's sources.
RELAYOUT_ENGINE_NETLIST := $(RELAYOUT_SYNTH_DIR)/hjp_engine/hjp_engine.v
RELAYOUT_ENGINE_SETTINGS := $(abspath flow/hjp_engine/settings_1_4.mk)
RELAYOUT_ENGINE_INPUTS := $(RECOVERY_SETTINGS) $(RECOVERY_SETTINGS_INPUTS) \
  $(abspath flow/hjp_engine/port_cells.tcl flow/hjp_engine/merge_region.tcl \
  flow/hjp_engine/post_pdn_1_4.tcl flow/hjp_engine/post_resize_1_4.tcl \
  flow/hjp_engine/pre_global_route_1_4.tcl flow/hjp_engine/post_route_1_4.tcl flow/hjp_engine/bound_hold_cells.tcl \
  flow/hjp_engine/slice_pin_slew.tcl flow/hjp_engine/port_spacing.tcl flow/hjp_engine/post_global_route.tcl \
  flow/common/clock_rule.tcl flow/common/bound_repair.tcl flow/common/extract_open.tcl \
  scripts/scale_coupling.py) $(BOUND_EFFORT_TCL)
RELAYOUT_ENGINE_ARGS = ENGINE_WORK=$(RELAYOUT_ENGINE) ENGINE_SLICE_VIEWS=$(RELAYOUT_SLICE)/views \
  ENGINE_NETLIST=$(abspath $(RELAYOUT_ENGINE_NETLIST)) \
  ENGINE_SETTINGS=$(RELAYOUT_ENGINE_SETTINGS) ENGINE_SETTINGS_INPUTS='$(RELAYOUT_ENGINE_INPUTS)' \
  ENGINE_SOURCES=$(abspath signoff/hjp_engine_relayout.sources.toml)

.PHONY: relayout-engine-place relayout-engine-cts relayout-engine-route relayout-engine

relayout-engine-place: relayout-slice-views
	$(MAKE) --no-print-directory engine-place $(RELAYOUT_ENGINE_ARGS)

relayout-engine-cts: relayout-slice-views
	$(MAKE) --no-print-directory engine-cts $(RELAYOUT_ENGINE_ARGS)

relayout-engine-route: relayout-slice-views
	$(MAKE) --no-print-directory engine-route $(RELAYOUT_ENGINE_ARGS)

relayout-engine: relayout-slice-views
	$(MAKE) --no-print-directory engine-sources $(RELAYOUT_ENGINE_ARGS)

# VIEWS, HAND-OFF AND CROSSTALK OF RELEASE 1.4
# These targets read the layouts built above.

# TOP VIEWS
.PHONY: relayout-engine-views relayout-slice-handoff relayout-views relayout-views-expected handoff-relayout
relayout-engine-views: relayout-engine
	$(MAKE) --no-print-directory engine-view-files $(RELAYOUT_ENGINE_ARGS) ENGINE_VIEW_TARGET=relayout-engine-views

# SLICE VIEWS FOR THE HAND-OFF
# The slice's flow writes its views without headers. The hand-off copies
# carry this target's header, so that the committed views compare equal.
relayout-slice-handoff: relayout-slice
	mkdir -p $(RELAYOUT_SLICE)/handoff
	$(VIEW_STAMP) --kind lef --header "Generated by make relayout-slice-handoff from the slice of release 1.4." \
	  $(RELAYOUT_SLICE)/views/hjp_slice.lef $(RELAYOUT_SLICE)/handoff/hjp_slice.lef
	for corner in slow typical fast; do \
	  $(VIEW_STAMP) --kind lib --header "Generated by make relayout-slice-handoff from the slice of release 1.4 at the $$corner corner." \
	    $(RELAYOUT_SLICE)/views/hjp_slice_$$corner.lib $(RELAYOUT_SLICE)/handoff/hjp_slice_$$corner.lib || exit 1; \
	  $(VIEW_STAMP) --kind lib \
	    --header "Generated by make relayout-slice-handoff from the slice of release 1.4 in shift mode at the $$corner corner." \
	    $(RELAYOUT_SLICE)/views/hjp_slice_shift_$$corner.lib $(RELAYOUT_SLICE)/handoff/hjp_slice_shift_$$corner.lib || exit 1; \
	done

# COMMITTED VIEWS
relayout-views: relayout-slice-handoff relayout-engine-views
	mkdir -p views/relayout/hjp_slice views/relayout/hjp_engine
	cp $(addprefix $(RELAYOUT_SLICE)/handoff/,$(VIEWS_SLICE_FILES)) views/relayout/hjp_slice/
	cp $(addprefix $(RELAYOUT_ENGINE)/views/,$(VIEWS_ENGINE_FILES)) views/relayout/hjp_engine/

# The port figures of the top's sign-off, which the views' read-back of
# checks-relayout compares against.
relayout-views-expected:
	$(MAKE) --no-print-directory views-expected $(RELAYOUT_CHECK_SETTINGS)

# HAND-OFF VIEWS OF RELEASE 1.4
handoff-relayout: relayout-slice-handoff relayout-engine-views
	mkdir -p $(HANDOFF)/relayout/hjp_slice $(HANDOFF)/relayout/hjp_engine
	cp $(RELAYOUT_SLICE)/handoff/hjp_slice.lef $(RELAYOUT_SLICE)/handoff/hjp_slice_*.lib \
	  $(RELAYOUT_SLICE)/final/hjp_slice.v $(RELAYOUT_SLICE)/final/hjp_slice.spef \
	  $(RELAYOUT_SLICE)/final/hjp_slice.gds $(RELAYOUT_SLICE)/final/hjp_slice.def \
	  $(SLICE_SDC) $(HANDOFF)/relayout/hjp_slice/
	cp $(RELAYOUT_ENGINE)/views/hjp_engine.lef $(RELAYOUT_ENGINE)/views/hjp_engine_*.lib \
	  $(RELAYOUT_ENGINE)/views/hjp_engine_*.sdc \
	  $(RELAYOUT_ENGINE)/final/hjp_engine.v $(RELAYOUT_ENGINE)/final/hjp_engine.spef \
	  $(RELAYOUT_ENGINE)/final/hjp_engine.gds $(RELAYOUT_ENGINE)/final/hjp_engine.def \
	  $(HANDOFF)/relayout/hjp_engine/

# PINS AND OUTLINES
# The die's floorplan places both levels by their outlines and reads their
# pins, so both keep those of release 1.3. The abstracts just written are
# compared with release 1.3's committed ones, pin by pin and shape by shape.
.PHONY: relayout-check-pins
relayout-check-pins:
	python3 scripts/compare_lef_pins.py --macro hjp_slice views/errata/hjp_slice/hjp_slice.lef \
	  $(RELAYOUT_SLICE)/views/hjp_slice.lef
	python3 scripts/compare_lef_pins.py --macro hjp_engine views/errata/hjp_engine/hjp_engine.lef \
	  $(RELAYOUT_ENGINE)/views/hjp_engine.lef

# CROSSTALK ESTIMATE OF RELEASE 1.4
# The bound of flow/crosstalk.mk on both new layouts and both flat, with the
# extractions of their sign-off runs, in func, shift and mbist. The top
# reads the new slice's views, and flat timing the new top's reference
# registers of each mode. relayout-crosstalk-check fails on any bound below
# 0 ps.
.PHONY: relayout-crosstalk relayout-crosstalk-check
RELAYOUT_CROSSTALK_SETTINGS = CROSSTALK_RELEASE=1_4 \
  CROSSTALK_SLICE_NETLIST=$(RELAYOUT_SLICE)/final/hjp_slice.v CROSSTALK_SLICE_DEF=$(RELAYOUT_SLICE)/final/hjp_slice.def \
  CROSSTALK_SLICE_PARASITICS=$(abspath $(BUILD))/signoff/hjp_slice_relayout/parasitics \
  CROSSTALK_SLICE_VIEWS=$(RELAYOUT_SLICE)/views \
  CROSSTALK_ENGINE_NETLIST=$(RELAYOUT_ENGINE)/final/hjp_engine.v CROSSTALK_ENGINE_DEF=$(RELAYOUT_ENGINE)/final/hjp_engine.def \
  CROSSTALK_ENGINE_PARASITICS=$(abspath $(BUILD))/signoff/hjp_engine_relayout/parasitics \
  CROSSTALK_ENGINE_REFERENCE=$(RELAYOUT_ENGINE)/views.work CROSSTALK_MODES='func shift mbist'
relayout-crosstalk:
	$(MAKE) --no-print-directory crosstalk $(RELAYOUT_CROSSTALK_SETTINGS)

relayout-crosstalk-check:
	$(MAKE) --no-print-directory crosstalk-check $(RELAYOUT_CROSSTALK_SETTINGS)
