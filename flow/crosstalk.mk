CROSSTALK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CROSSTALK_BUILD := $(CROSSTALK_ROOT)/build

# TOOLS
CROSSTALK_STA ?= sta
CROSSTALK_THREADS ?= 4
CROSSTALK_PYTHON ?= python3
CROSSTALK_TIMEOUT_S ?= 1800
CROSSTALK_ENDPOINTS ?= 200

# OpenSTA 3.1.0, alone and inside OpenROAD 26Q2, takes every coupling factor
# above 0 as 1. By default each factor other than 1 is therefore written
# into a copy of the SPEF, which is read with factor 1.
# CROSSTALK_SCALING=reader hands the factor to read_spef instead, for an
# engine that applies it.
CROSSTALK_SCALING ?= file

# LAYOUTS
# Release 1.2 by default. Each SPEF is sign-off's extraction of the same
# layout, one file a corner. The top's comes from sign-off's slack run of
# the final layout. The extraction under hjp_engine_recovery is of the
# layout before its output-port buffers, and 1,408 routed nets of the final
# DEF have no parasitics there.
CROSSTALK_RELEASE ?= 1_2
CROSSTALK_WORK ?= $(CROSSTALK_BUILD)/crosstalk/release_$(CROSSTALK_RELEASE)
CROSSTALK_SLICE_NETLIST ?= $(CROSSTALK_BUILD)/eco/hjp_slice/final/hjp_slice.v
CROSSTALK_SLICE_DEF ?= $(CROSSTALK_BUILD)/eco/hjp_slice/final/hjp_slice.def
CROSSTALK_SLICE_PARASITICS ?= $(CROSSTALK_BUILD)/signoff/hjp_slice_eco/parasitics
CROSSTALK_SLICE_VIEWS ?= $(CROSSTALK_BUILD)/eco/hjp_slice/views
CROSSTALK_ENGINE_NETLIST ?= $(CROSSTALK_BUILD)/recovery/hjp_engine/final/hjp_engine.v
CROSSTALK_ENGINE_DEF ?= $(CROSSTALK_BUILD)/recovery/hjp_engine/final/hjp_engine.def
CROSSTALK_ENGINE_PARASITICS ?= $(CROSSTALK_BUILD)/signoff/try/recovery_slack/parasitics
CROSSTALK_ENGINE_REFERENCE ?= $(CROSSTALK_BUILD)/recovery/hjp_engine/views.work
CROSSTALK_SLICE_SDC ?= $(CROSSTALK_ROOT)/constraints/hjp_slice/flow.sdc
CROSSTALK_ENGINE_SDC ?= $(CROSSTALK_ROOT)/constraints/hjp_engine/flow.sdc
CROSSTALK_INSTANCES ?= u_slice0 u_slice1 u_slice2 u_slice3

# MODES
# Each mode reads the constraints with SIGNOFF_MODE set to it. The top alone
# times the slices by their shift views in shift, and by their functional
# views in func and mbist, whose constraints are the same.
CROSSTALK_MODES ?= func shift mbist
crosstalk_view_mode = $(if $(filter shift,$(1)),shift_)

# Corner names are sign-off's. Each maps to the kit's Liberty list of
# flow/checks.mk and to the slice's timing view of the same role.
crosstalk_role_SS := slow
crosstalk_role_FF := fast
crosstalk_slice_spef = $(CROSSTALK_SLICE_PARASITICS)/$(1).spef
crosstalk_engine_spef = $(CROSSTALK_ENGINE_PARASITICS)/$(1).spef
crosstalk_reference = $(CROSSTALK_ENGINE_REFERENCE)/reference_$(call crosstalk_view_mode,$(1))$(crosstalk_role_$(2)).tsv
crosstalk_slice_view = $(CROSSTALK_SLICE_VIEWS)/hjp_slice_$(call crosstalk_view_mode,$(1))$(crosstalk_role_$(2)).lib

# SEQUENTIAL LIBRARIES
# The kit's clock gates have a CLK to GCLK arc for the falling edge alone,
# under the condition (ENA) + (!ENA * SE). With SE held at 1 in shift, the
# timing engine takes that arc in place of the unconditional one, so no
# rising edge passes a clock gate and every flop behind one goes untimed.
# Every run therefore reads copies of the sequential libraries without that
# condition. The arcs and the timing of func and mbist stay the same.
CROSSTALK_GATE_ARCS := $(CROSSTALK_ROOT)/scripts/clock_gate_arcs.py
crosstalk_libs = $(foreach lib,$(call check_libs,$(1)), \
  $(if $(findstring _SEQ_,$(notdir $(lib))),$(CROSSTALK_WORK)/liberty/$(notdir $(lib)),$(lib)))
crosstalk_gated_libs = $(filter $(CROSSTALK_WORK)/liberty/%,$(call crosstalk_libs,SS) $(call crosstalk_libs,FF))

$(CROSSTALK_WORK)/liberty/%.lib: $(CHECK_LIB_DIR)/%.lib $(CROSSTALK_GATE_ARCS)
	$(CROSSTALK_PYTHON) $(CROSSTALK_GATE_ARCS) --lib $< --pin SE --out $@

# SCALED PARASITICS
# $(1) level, $(2) corner, $(3) factor: the SPEF that a run reads, and the
# factor that it hands to read_spef.
crosstalk_by_reader = $(or $(filter reader,$(CROSSTALK_SCALING)),$(filter 1,$(3)))
crosstalk_spef = $(if $(crosstalk_by_reader),$(call crosstalk_$(1)_spef,$(2)),$(CROSSTALK_WORK)/spef/$(1)_$(2)_$(3).spef)
crosstalk_read_factor = $(if $(filter reader,$(CROSSTALK_SCALING)),$(3),1)
crosstalk_scaled = $(if $(filter reader,$(CROSSTALK_SCALING)),,$(foreach run,SS_2 FF_0,$(CROSSTALK_WORK)/spef/$(1)_$(run).spef))

CROSSTALK_SCALER := $(CROSSTALK_ROOT)/scripts/scale_coupling.py
crosstalk_scale = $(CROSSTALK_PYTHON) $(CROSSTALK_SCALER) --spef $< --factor $* --out $@

$(CROSSTALK_WORK)/spef/slice_SS_%.spef: $(call crosstalk_slice_spef,SS) $(CROSSTALK_SCALER)
	$(crosstalk_scale)
$(CROSSTALK_WORK)/spef/slice_FF_%.spef: $(call crosstalk_slice_spef,FF) $(CROSSTALK_SCALER)
	$(crosstalk_scale)
$(CROSSTALK_WORK)/spef/engine_SS_%.spef: $(call crosstalk_engine_spef,SS) $(CROSSTALK_SCALER)
	$(crosstalk_scale)
$(CROSSTALK_WORK)/spef/engine_FF_%.spef: $(call crosstalk_engine_spef,FF) $(CROSSTALK_SCALER)
	$(crosstalk_scale)

# PROBES
# One net per level whose wire load must change with the factor. They are
# named by port or block pin, so that they stay the same across releases.
CROSSTALK_SLICE_PROBES ?= r_data[100]
CROSSTALK_ENGINE_PROBES ?= u_slice1/r_data[100]

# RUNS
# Setup at SS and hold at FF, each with sign-off's reading (factor 1) and
# with the bound (2 for setup, 0 for hold), in every mode. The runs go one
# after another, because the flat one needs up to 20 GB. Each mode of a
# level has its own folder.
# $(1) level, $(2) corner, $(3) factor, $(4) top, $(5) netlists, $(6) Liberty,
# $(7) SPEF, $(8) block SPEF, $(9) reference registers, $(10) SDC, $(11) probes,
# $(12) factor for read_spef, $(13) mode
crosstalk_sta = mkdir -p $(CROSSTALK_WORK)/$(1)/$(13) && cd $(CROSSTALK_WORK)/$(1)/$(13) && \
  CROSSTALK_THREADS=$(CROSSTALK_THREADS) CROSSTALK_TOP=$(4) CROSSTALK_NETLISTS='$(strip $(5))' \
  CROSSTALK_LIBS='$(strip $(6))' CROSSTALK_FACTOR=$(3) CROSSTALK_READ_FACTOR=$(strip $(12)) \
  CROSSTALK_SPEF='$(strip $(7))' CROSSTALK_BLOCK_SPEF='$(strip $(8))' \
  CROSSTALK_BLOCK_INSTANCES='$(if $(strip $(8)),$(CROSSTALK_INSTANCES))' CROSSTALK_REFERENCE="$(strip $(9))" \
  CROSSTALK_SDC='$(strip $(10))' CROSSTALK_PROBES='$(strip $(11))' CROSSTALK_ENDPOINTS=$(CROSSTALK_ENDPOINTS) \
  SIGNOFF_MODE=$(13) timeout $(CROSSTALK_TIMEOUT_S) $(CROSSTALK_STA) -no_splash -threads $(CROSSTALK_THREADS) \
    -exit $(CROSSTALK_ROOT)/flow/common/crosstalk.tcl > $(2)_$(3).log 2>&1 \
  || { echo "crosstalk: $(1) in $(13) at $(2), factor $(3), failed; see $(CROSSTALK_WORK)/$(1)/$(13)/$(2)_$(3).log"; exit 1; }

# A view or a reference file that a mode needs stops the run by name.
# $(1) file, $(2) what needs it
crosstalk_need = { test -s $(1) || { echo "crosstalk: $(2) needs $(1), which is missing"; exit 1; }; }

# $(1) mode, $(2) corner, $(3) factor
crosstalk_slice_run = $(call crosstalk_sta,slice,$(2),$(3),hjp_slice,$(CROSSTALK_SLICE_NETLIST), \
  $(call crosstalk_libs,$(2)),$(call crosstalk_spef,slice,$(2),$(3)),,,$(CROSSTALK_SLICE_SDC), \
  $(CROSSTALK_SLICE_PROBES),$(call crosstalk_read_factor,slice,$(2),$(3)),$(1))

# The top times each slice by its Liberty view of the same mode and corner.
crosstalk_engine_run = $(call crosstalk_need,$(call crosstalk_slice_view,$(1),$(2)),the top in $(1) at $(2)) && \
  $(call crosstalk_sta,engine,$(2),$(3),hjp_engine,$(CROSSTALK_ENGINE_NETLIST), \
  $(call crosstalk_libs,$(2)) $(call crosstalk_slice_view,$(1),$(2)), \
  $(call crosstalk_spef,engine,$(2),$(3)),,,$(CROSSTALK_ENGINE_SDC),$(CROSSTALK_ENGINE_PROBES), \
  $(call crosstalk_read_factor,engine,$(2),$(3)),$(1))

# Both netlists, the top's SPEF and each slice copy's under its own path,
# with the port budgets counted from the engine's reference registers of
# the mode and corner, given to the constraints as Tcl pairs of clock and pin.
crosstalk_pairs = $$(awk -F'\t' 'NF != 4 { exit 1 } { printf "%s {%s} ", $$1, $$2 }' $(call crosstalk_reference,$(1),$(2)))
crosstalk_flat_run = $(call crosstalk_need,$(call crosstalk_reference,$(1),$(2)),flat timing in $(1) at $(2)) && \
  $(call crosstalk_sta,flat,$(2),$(3),hjp_engine,$(CROSSTALK_ENGINE_NETLIST) $(CROSSTALK_SLICE_NETLIST), \
  $(call crosstalk_libs,$(2)),$(call crosstalk_spef,engine,$(2),$(3)),$(call crosstalk_spef,slice,$(2),$(3)), \
  $(call crosstalk_pairs,$(1),$(2)),$(CROSSTALK_ENGINE_SDC),$(CROSSTALK_ENGINE_PROBES), \
  $(call crosstalk_read_factor,flat,$(2),$(3)),$(1))

# SUMMARIES
# $(1) level, $(2) mode
crosstalk_summary = $(CROSSTALK_PYTHON) $(CROSSTALK_ROOT)/scripts/crosstalk_summary.py \
  $(foreach run,SS_1 SS_2 FF_1 FF_0,--run $(1):$(2):$(subst _,:,$(run)):$(CROSSTALK_WORK)/$(1)/$(2)/$(run).log) \
  --out $(CROSSTALK_WORK)/$(1)/$(2)/summary.tsv

crosstalk_exposure = $(CROSSTALK_PYTHON) $(CROSSTALK_ROOT)/scripts/coupling_exposure.py \
  --def $(2) --spef $(3) --top 12 --out $(CROSSTALK_WORK)/$(1)/exposure.tsv

# The summary of every level and mode, in that order.
CROSSTALK_LEVELS := slice engine flat
crosstalk_summaries = $(foreach level,$(CROSSTALK_LEVELS),$(foreach mode,$(CROSSTALK_MODES), \
  $(CROSSTALK_WORK)/$(level)/$(mode)/summary.tsv))
define crosstalk_combine
	for summary in $(crosstalk_summaries); do \
	  test -s $$summary || { echo "crosstalk: no summary $$summary"; exit 1; }; done
	{ head -2 $(firstword $(crosstalk_summaries)); \
	  for summary in $(crosstalk_summaries); do tail -n +3 $$summary; done; } > $(CROSSTALK_WORK)/summary.tsv
endef

# TARGETS
# crosstalk runs the three levels in one recipe, one timing run at a time,
# every mode of a level before the next level.
# $(1) mode
define crosstalk_slice_mode
	$(call crosstalk_slice_run,$(1),SS,1)
	$(call crosstalk_slice_run,$(1),SS,2)
	$(call crosstalk_slice_run,$(1),FF,1)
	$(call crosstalk_slice_run,$(1),FF,0)
	$(call crosstalk_summary,slice,$(1))

endef

define crosstalk_engine_mode
	$(call crosstalk_engine_run,$(1),SS,1)
	$(call crosstalk_engine_run,$(1),SS,2)
	$(call crosstalk_engine_run,$(1),FF,1)
	$(call crosstalk_engine_run,$(1),FF,0)
	$(call crosstalk_summary,engine,$(1))

endef

define crosstalk_flat_mode
	$(call crosstalk_flat_run,$(1),SS,1)
	$(call crosstalk_flat_run,$(1),SS,2)
	$(call crosstalk_flat_run,$(1),FF,1)
	$(call crosstalk_flat_run,$(1),FF,0)
	$(call crosstalk_summary,flat,$(1))

endef

define crosstalk_slice_steps
	$(foreach mode,$(CROSSTALK_MODES),$(call crosstalk_slice_mode,$(mode)))
	$(call crosstalk_exposure,slice,$(CROSSTALK_SLICE_DEF),$(call crosstalk_slice_spef,SS))
endef

define crosstalk_engine_steps
	$(foreach mode,$(CROSSTALK_MODES),$(call crosstalk_engine_mode,$(mode)))
	$(call crosstalk_exposure,engine,$(CROSSTALK_ENGINE_DEF),$(call crosstalk_engine_spef,SS))
endef

define crosstalk_flat_steps
	$(foreach mode,$(CROSSTALK_MODES),$(call crosstalk_flat_mode,$(mode)))
endef

.PHONY: crosstalk crosstalk-slice crosstalk-engine crosstalk-flat crosstalk-check

crosstalk-slice: $(call crosstalk_scaled,slice) $(crosstalk_gated_libs)
	$(crosstalk_slice_steps)

crosstalk-engine: $(call crosstalk_scaled,engine) $(crosstalk_gated_libs)
	$(crosstalk_engine_steps)

crosstalk-flat: $(call crosstalk_scaled,slice) $(call crosstalk_scaled,engine) $(crosstalk_gated_libs)
	$(crosstalk_flat_steps)

crosstalk: $(call crosstalk_scaled,slice) $(call crosstalk_scaled,engine) $(crosstalk_gated_libs)
	$(crosstalk_slice_steps)
	$(crosstalk_engine_steps)
	$(crosstalk_flat_steps)
	$(crosstalk_combine)
	cat $(CROSSTALK_WORK)/summary.tsv

# CHECK
# Every bound must keep its slack at 0 or above: setup at SS with factor 2,
# and hold at FF with factor 0 on the scan links and on the other paths
# apart. Every run of each level and mode must be in the summary.
CROSSTALK_CHECK_SUMMARY ?= $(CROSSTALK_WORK)/summary.tsv
crosstalk-check:
	$(CROSSTALK_PYTHON) $(CROSSTALK_ROOT)/scripts/crosstalk_check.py --summary $(CROSSTALK_CHECK_SUMMARY) \
	  $(foreach level,$(CROSSTALK_LEVELS),--level $(level)) $(foreach mode,$(CROSSTALK_MODES),--mode $(mode))
