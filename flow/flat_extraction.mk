FLATX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLATX_BUILD := $(FLATX_ROOT)/build
FLATX_KIT := $(FLOW_HOME)/platforms/asap7

# TOOLS
FLATX_PYTHON ?= python3
FLATX_OPENROAD ?= openroad
FLATX_THREADS ?= 4
FLATX_TIME ?= /usr/bin/time -v
# Release 1.3 extracted flat in about 3 minutes and 0.8 GB. A run past 45
# minutes is taken as failed.
FLATX_EXTRACT_TIMEOUT_S ?= 2700

# LAYOUTS
# Release 1.3 by default: the slice after its ECO and the top extracted
# again with it. The per-level SPEFs are sign-off's extractions of the same
# layouts, against which the flat one is compared.
FLATX_RELEASE ?= 1_3
FLATX_WORK ?= $(FLATX_BUILD)/flatx/release_$(FLATX_RELEASE)
FLATX_TOP ?= hjp_engine
FLATX_TOP_DEF ?= $(FLATX_BUILD)/errata/hjp_engine/final/hjp_engine.def
FLATX_TOP_NETLIST ?= $(FLATX_BUILD)/errata/hjp_engine/final/hjp_engine.v
FLATX_TOP_SPEF ?= $(FLATX_BUILD)/signoff/hjp_engine_errata/parasitics/SS.spef
FLATX_BLOCK ?= hjp_slice
FLATX_BLOCK_DEF ?= $(FLATX_BUILD)/errata/hjp_slice/final/hjp_slice.def
FLATX_BLOCK_NETLIST ?= $(FLATX_BUILD)/errata/hjp_slice/final/hjp_slice.v
FLATX_BLOCK_SPEF ?= $(FLATX_BUILD)/signoff/hjp_slice_errata/parasitics/SS.spef
FLATX_BLOCK_LEF ?= $(FLATX_BUILD)/errata/hjp_slice/views/hjp_slice.lef
FLATX_REFERENCE ?= $(FLATX_BUILD)/errata/hjp_engine/views.work
FLATX_INSTANCES ?= u_slice0 u_slice1 u_slice2 u_slice3

FLATX_TECH_LEF := $(FLATX_KIT)/lef/asap7_tech_1x_201209.lef
FLATX_LEFS ?= $(foreach vt,R L SL,$(FLATX_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128,$(FLATX_KIT)/lef/$(macro).lef)

FLATX_DEF := $(FLATX_WORK)/$(FLATX_TOP)_flat.def
FLATX_NETLIST := $(FLATX_WORK)/$(FLATX_TOP)_flat.v
FLATX_NET_MAP := $(FLATX_WORK)/flat_nets.tsv
FLATX_SPEF := $(FLATX_WORK)/$(FLATX_TOP)_flat.spef
FLATX_PLACED_DEF := $(FLATX_WORK)/$(FLATX_BLOCK)_placed.def
FLATX_PLACED_SPEF := $(FLATX_WORK)/$(FLATX_BLOCK)_placed.spef

# FLAT LAYOUT
# The stamp stands for the DEF, the netlist and the net map together.
$(FLATX_WORK)/flatten.done: $(FLATX_TOP_DEF) $(FLATX_BLOCK_DEF) $(FLATX_TOP_NETLIST) $(FLATX_BLOCK_NETLIST) \
    $(FLATX_ROOT)/scripts/flatten_def.py
	mkdir -p $(FLATX_WORK)
	rm -f $@
	$(FLATX_TIME) $(FLATX_PYTHON) $(FLATX_ROOT)/scripts/flatten_def.py \
	  --top-def $(FLATX_TOP_DEF) --block-def $(FLATX_BLOCK)=$(FLATX_BLOCK_DEF) \
	  $(addprefix --lef ,$(FLATX_TECH_LEF) $(FLATX_LEFS)) \
	  --top-netlist $(FLATX_TOP_NETLIST) --block-netlist $(FLATX_BLOCK_NETLIST) \
	  --out-def $(FLATX_DEF) --out-netlist $(FLATX_NETLIST) --net-map $(FLATX_NET_MAP) \
	  > $(FLATX_WORK)/flatten.log 2>&1 \
	  || { tail -5 $(FLATX_WORK)/flatten.log; echo "flat-extraction: flattening failed"; exit 1; }
	grep '^flatten_def' $(FLATX_WORK)/flatten.log
	touch $@

# BLOCK COPIES IN PLACE
# The copies alone in the top's frame. The extractor gives a block's nets
# other values where the block does not lie on its own origin, so the
# change that the top's wiring brings to them is measured against this.
$(FLATX_WORK)/placed.done: $(FLATX_TOP_DEF) $(FLATX_BLOCK_DEF) $(FLATX_ROOT)/scripts/flatten_def.py
	mkdir -p $(FLATX_WORK)
	rm -f $@
	$(FLATX_PYTHON) $(FLATX_ROOT)/scripts/flatten_def.py --blocks-only \
	  --top-def $(FLATX_TOP_DEF) --block-def $(FLATX_BLOCK)=$(FLATX_BLOCK_DEF) \
	  $(addprefix --lef ,$(FLATX_TECH_LEF) $(FLATX_LEFS)) --out-def $(FLATX_PLACED_DEF) \
	  > $(FLATX_WORK)/placed.log 2>&1 \
	  || { tail -5 $(FLATX_WORK)/placed.log; echo "flat-extraction: placing the block copies failed"; exit 1; }
	touch $@

# EXTRACTION
# The platform's rules and cut resistances, as for each level's own
# extraction.
flatx_extract = cd $(FLATX_WORK) && EXTRACT_TECH_LEF=$(FLATX_TECH_LEF) EXTRACT_LEFS='$(strip $(2))' \
  EXTRACT_DEF=$(strip $(1)) EXTRACT_RC_SETTINGS=$(FLATX_KIT)/setRC.tcl EXTRACT_RULES=$(FLATX_KIT)/rcx_patterns.rules \
  EXTRACT_SPEF=$(strip $(3)).partial $(FLATX_TIME) timeout $(FLATX_EXTRACT_TIMEOUT_S) $(FLATX_OPENROAD) -no_splash \
    -no_init -threads $(FLATX_THREADS) -exit $(FLATX_ROOT)/scripts/flat_extraction.tcl > $(strip $(4)) 2>&1 \
  && grep -q '^EXTRACTION DONE' $(strip $(4)) && mv $(strip $(3)).partial $(strip $(3)) \
  || { tail -5 $(strip $(4)); echo "flat-extraction: extracting $(strip $(1)) failed or timed out"; exit 1; }

$(FLATX_SPEF): $(FLATX_WORK)/flatten.done $(FLATX_ROOT)/scripts/flat_extraction.tcl
	$(call flatx_extract,$(FLATX_DEF),$(FLATX_LEFS),$@,$(FLATX_WORK)/extraction.log)
	grep -E '^\[(INFO RCX-00(40|45)|WARNING|ERROR)|Elapsed|Maximum resident' $(FLATX_WORK)/extraction.log

$(FLATX_PLACED_SPEF): $(FLATX_WORK)/placed.done $(FLATX_ROOT)/scripts/flat_extraction.tcl
	$(call flatx_extract,$(FLATX_PLACED_DEF),$(FLATX_LEFS),$@,$(FLATX_WORK)/placed_extraction.log)

# SET-UP AGAINST THE PER-LEVEL SPEFS
# Each level extracted alone by the same script must give its per-level
# SPEF again, line for line after the date.
flatx_same = tail -n +4 $(1) | cmp -s - <(tail -n +4 $(2)) \
  || { echo "flat-extraction: $(1) differs from $(2), so the set-up is not the per-level one"; exit 1; }

.PHONY: flat-extraction flat-extraction-levels flat-extraction-timing
flat-extraction-levels: SHELL := /bin/bash
flat-extraction-levels:
	mkdir -p $(FLATX_WORK)/levels
	$(call flatx_extract,$(FLATX_BLOCK_DEF),$(filter-out %fakeram_256x128.lef,$(FLATX_LEFS)), \
	  $(FLATX_WORK)/levels/$(FLATX_BLOCK).spef,$(FLATX_WORK)/levels/$(FLATX_BLOCK).log)
	$(call flatx_extract,$(FLATX_TOP_DEF),$(FLATX_LEFS) $(FLATX_BLOCK_LEF), \
	  $(FLATX_WORK)/levels/$(FLATX_TOP).spef,$(FLATX_WORK)/levels/$(FLATX_TOP).log)
	$(call flatx_same,$(FLATX_WORK)/levels/$(FLATX_BLOCK).spef,$(FLATX_BLOCK_SPEF))
	$(call flatx_same,$(FLATX_WORK)/levels/$(FLATX_TOP).spef,$(FLATX_TOP_SPEF))
	@echo "flat-extraction: each level alone gives its per-level SPEF again"

# CHANGE OF EACH NET
# change.tsv holds each net against the per-level SPEFs, which sign-off
# and the hierarchical timing read. change_placed.tsv holds the block's
# nets against the copies extracted in place, which leaves the change that
# the top's wiring brings.
flatx_compare = $(FLATX_PYTHON) $(FLATX_ROOT)/scripts/compare_extraction.py --flat-spef $(FLATX_SPEF) \
  --top-spef $(FLATX_TOP_SPEF) --block-spef $(FLATX_BLOCK_SPEF) $(addprefix --instance ,$(FLATX_INSTANCES)) \
  --net-map $(FLATX_NET_MAP)

$(FLATX_WORK)/change.tsv: $(FLATX_SPEF) $(FLATX_TOP_SPEF) $(FLATX_BLOCK_SPEF) $(FLATX_ROOT)/scripts/compare_extraction.py
	$(flatx_compare) --out $@.partial > $(FLATX_WORK)/change.txt
	mv $@.partial $@
	cat $(FLATX_WORK)/change.txt

$(FLATX_WORK)/change_placed.tsv: $(FLATX_SPEF) $(FLATX_PLACED_SPEF) $(FLATX_TOP_SPEF) \
    $(FLATX_ROOT)/scripts/compare_extraction.py
	$(flatx_compare) --placed-spef $(FLATX_PLACED_SPEF) --out $@.partial > $(FLATX_WORK)/change_placed.txt
	mv $@.partial $@
	cat $(FLATX_WORK)/change_placed.txt

# SCALED COPIES
# One extraction serves both corners, as the kit has one set of rules.
$(FLATX_WORK)/spef/flat_%.spef: $(FLATX_SPEF) $(FLATX_ROOT)/scripts/scale_coupling.py
	$(FLATX_PYTHON) $(FLATX_ROOT)/scripts/scale_coupling.py --spef $< --factor $* --out $@

# TIMING
# The flat set-up of flow/crosstalk.mk in functional mode: both netlists,
# the Liberty sets of flow/checks.mk and the port budgets counted from the
# engine's reference registers, with the flat SPEF in place of the top's
# SPEF and of the slice's SPEF under each copy. $(1) corner, $(2) factor.
FLATX_STA ?= sta
FLATX_STA_TIMEOUT_S ?= 1800
FLATX_SDC ?= $(FLATX_ROOT)/constraints/hjp_engine/flow.sdc
FLATX_PROBES ?= u_slice1/r_data[100]
flatx_role_SS := slow
flatx_role_FF := fast
flatx_reference = $(FLATX_REFERENCE)/reference_$(flatx_role_$(1)).tsv
flatx_pairs = $$(awk -F'\t' 'NF != 4 { exit 1 } { printf "%s {%s} ", $$1, $$2 }' $(call flatx_reference,$(1)))
flatx_timing_spef = $(if $(filter 1,$(2)),$(FLATX_SPEF),$(FLATX_WORK)/spef/flat_$(2).spef)
flatx_sta = test -s $(call flatx_reference,$(1)) && mkdir -p $(FLATX_WORK)/timing && cd $(FLATX_WORK)/timing && \
  CROSSTALK_THREADS=$(FLATX_THREADS) CROSSTALK_TOP=$(FLATX_TOP) \
  CROSSTALK_NETLISTS='$(FLATX_TOP_NETLIST) $(FLATX_BLOCK_NETLIST)' CROSSTALK_LIBS='$(strip $(call check_libs,$(1)))' \
  CROSSTALK_FACTOR=$(2) CROSSTALK_READ_FACTOR=1 CROSSTALK_SPEF=$(call flatx_timing_spef,$(1),$(2)) \
  CROSSTALK_BLOCK_SPEF= CROSSTALK_BLOCK_INSTANCES= CROSSTALK_REFERENCE="$(call flatx_pairs,$(1))" \
  CROSSTALK_SDC=$(FLATX_SDC) CROSSTALK_PROBES='$(FLATX_PROBES)' CROSSTALK_ENDPOINTS=200 SIGNOFF_MODE=func \
  $(FLATX_TIME) timeout $(FLATX_STA_TIMEOUT_S) $(FLATX_STA) -no_splash -threads $(FLATX_THREADS) \
    -exit $(FLATX_ROOT)/flow/common/crosstalk.tcl > $(1)_$(2).log 2>&1 \
  || { echo "flat-extraction: timing at $(1), factor $(2), failed; see $(FLATX_WORK)/timing/$(1)_$(2).log"; exit 1; }

# The runs go one after another, because each flat one takes several GB.
flat-extraction-timing: $(FLATX_SPEF) $(FLATX_WORK)/spef/flat_2.spef $(FLATX_WORK)/spef/flat_0.spef
	$(call flatx_sta,SS,1)
	$(call flatx_sta,SS,2)
	$(call flatx_sta,FF,1)
	$(call flatx_sta,FF,0)
	$(FLATX_PYTHON) $(FLATX_ROOT)/scripts/crosstalk_summary.py \
	  $(foreach run,SS_1 SS_2 FF_1 FF_0,--run merged:func:$(subst _,:,$(run)):$(FLATX_WORK)/timing/$(run).log) \
	  --out $(FLATX_WORK)/timing/summary.tsv

flat-extraction: $(FLATX_WORK)/change.tsv $(FLATX_WORK)/change_placed.tsv flat-extraction-timing
