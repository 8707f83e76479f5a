# SOURCES
SLICE_RTL := rtl/common/hjp_pkg.sv \
             $(filter-out rtl/common/hjp_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
             $(sort $(wildcard rtl/slice/*.sv))
ENGINE_RTL := $(SLICE_RTL) $(sort $(wildcard rtl/engine/*.sv))

SLICE_SDC := constraints/hjp_slice/flow.sdc
ENGINE_SDC := constraints/hjp_engine/flow.sdc

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Slow-corner views. Synthesis maps to LVT and RVT, and SLVT is added only
# where timing needs it. Checks of later netlists read every flavour, since
# the layout's repair may use any.
slow_libs = $(foreach vt,$(1), \
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SLOW_VTS := LVT RVT
SLOW_LIBS := $(call slow_libs,$(SLOW_VTS))
CHECK_LIBS := $(call slow_libs,LVT RVT SLVT)
VT_TAG_LVT := L
VT_TAG_RVT := R
VT_TAG_SLVT := SL
CELL_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
             $(foreach vt,$(SLOW_VTS),$(LEF_DIR)/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef)

SLICE_MACROS := fakeregfile_64x64 fakeregfile_128x64
ENGINE_MACROS := fakeram_256x128

# Thin and odd-drive cells stay out as in the platform. Scan flops come in
# with scan insertion, and DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

# OUTPUTS
BUILD := build
SYNTH_DIR := $(BUILD)/synth
SLICE_NETLIST := $(SYNTH_DIR)/hjp_slice/hjp_slice.v
ENGINE_NETLIST := $(SYNTH_DIR)/hjp_engine/hjp_engine.v

# ECO OF RELEASE 1.1
# Patched copies of the sources, the synthesis of the patched slice and of
# the ECO's added logic, and the ECO's layouts, all under build/eco.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SOURCES_STAMP := $(ECO_BUILD)/sources.sha256
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SLICE_RTL := $(addprefix $(ECO_SRC)/,$(SLICE_RTL))
ECO_ENGINE_RTL := $(addprefix $(ECO_SRC)/,$(ENGINE_RTL))
ECO_CELL_RTL := $(ECO_SRC)/rtl/common/hjp_pkg.sv $(ECO_SRC)/rtl/common/clock_gate.sv eco/entry_waits.sv
ECO_CELL_SDC := eco/entry_waits.sdc

# ECO OF RELEASE 1.3
# The errata of BUSY and ENTRY_WAITS. The patches of release 1.3 are applied
# after those of release 1.1, under build/errata/src.
ERRATA_BUILD := $(BUILD)/errata
ERRATA_SRC := $(ERRATA_BUILD)/src
ERRATA_SOURCES_STAMP := $(ERRATA_BUILD)/sources.sha256
ERRATA_SYNTH_DIR := $(ERRATA_BUILD)/synth
ERRATA_SLICE_RTL := $(addprefix $(ERRATA_SRC)/,$(SLICE_RTL))
ERRATA_CELL_RTL := eco/slice_errata.sv
ERRATA_CELL_SDC := eco/slice_errata.sdc

# RELEASE 1.4
# The RTL faults of release 1.3 mended. The patches of release 1.4 are
# applied after those of releases 1.1 and 1.3, under build/relayout/src, and
# both levels are synthesized again from them.
RELAYOUT_SRC := $(BUILD)/relayout/src
RELAYOUT_SOURCES_STAMP := $(BUILD)/relayout/sources.sha256
RELAYOUT_SYNTH_DIR := $(BUILD)/relayout/synth
RELAYOUT_SLICE_RTL := $(addprefix $(RELAYOUT_SRC)/,$(SLICE_RTL))
RELAYOUT_ENGINE_RTL := $(addprefix $(RELAYOUT_SRC)/,$(ENGINE_RTL))

.PHONY: all synth eq early check-lock ci
all: synth

include tools/tools.mk
include flow/slice.mk
include flow/engine.mk
include flow/views.mk
include flow/eco.mk
include flow/recovery.mk
include flow/errata.mk
include flow/checks.mk
include flow/crosstalk.mk
include flow/flat_extraction.mk
include flow/relayout.mk
include flow/distances.mk

synth: synth-slice synth-engine

eq: eq-slice eq-engine

# SIGN-OFF CHECKS
check-lock:
	signoff run signoff/hjp_slice.toml --only lock --out $(BUILD)/signoff/lock/hjp_slice
	signoff run signoff/hjp_engine.toml --only lock --out $(BUILD)/signoff/lock/hjp_engine

early: $(SLICE_NETLIST) $(ENGINE_NETLIST)
	signoff run signoff/hjp_slice.toml --early $(SLICE_NETLIST) --out $(BUILD)/signoff/early/hjp_slice
	signoff run signoff/hjp_engine.toml --early $(ENGINE_NETLIST) --out $(BUILD)/signoff/early/hjp_engine

# SIGN-OFF
# make signoff builds release 1.4 from RTL to GDS: both levels laid out again
# from release 1.4's patched RTL. It runs the sign-off command on its two
# configurations, then the crosstalk estimate on their extractions and the
# project's own checks on their netlists. It builds no earlier release,
# since its pins are compared with release 1.3's committed abstracts. Every
# step runs, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--release applies the release bars.
#
# Releases 1.0 to 1.3 keep targets of their own. Release 1.3 is an ECO on
# release 1.2's slice and top, which rest on release 1.1's slice and the
# top of release 1.0, so make signoff-1.3 builds all of these; the ECO
# scripts of releases 1.1 and 1.3 run only there.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 handoff
signoff: signoff-1.4

signoff-1.4:
	@date -u '+%H:%M:%S synthesis of release 1.4'
	$(MAKE) relayout-synth
	@date -u '+%H:%M:%S slice of release 1.4 and its views'
	$(MAKE) relayout-slice relayout-slice-handoff
	@date -u '+%H:%M:%S top of release 1.4 and its views'
	$(MAKE) relayout-engine relayout-engine-views
	status=0; \
	date -u '+%H:%M:%S sign-off of the slice'; \
	signoff run signoff/hjp_slice_relayout.toml $(SIGNOFF_FLAGS) || status=1; \
	date -u '+%H:%M:%S sign-off of the top'; \
	signoff run signoff/hjp_engine_relayout.toml $(SIGNOFF_FLAGS) || status=1; \
	date -u '+%H:%M:%S crosstalk estimate'; \
	$(MAKE) relayout-crosstalk || status=1; \
	date -u '+%H:%M:%S project checks'; \
	$(MAKE) -k checks-relayout || status=1; \
	date -u '+%H:%M:%S end'; \
	exit $$status

signoff-1.3:
	@date -u '+%H:%M:%S synthesis'
	$(MAKE) synth
	@date -u '+%H:%M:%S slice of release 1.0'
	$(MAKE) slice-final
	@date -u '+%H:%M:%S top of release 1.1'
	$(MAKE) engine-final
	@date -u '+%H:%M:%S slice ECO of release 1.1 and its views'
	$(MAKE) eco-synth eco-slice eco-slice-views
	@date -u '+%H:%M:%S top of release 1.2'
	$(MAKE) recovery-engine
	@date -u '+%H:%M:%S slice ECO of release 1.3 and the views of both levels'
	$(MAKE) errata-synth errata-slice errata-slice-views errata-engine errata-engine-views
	status=0; \
	date -u '+%H:%M:%S sign-off of the slice'; \
	signoff run signoff/hjp_slice_errata.toml $(SIGNOFF_FLAGS) || status=1; \
	date -u '+%H:%M:%S sign-off of the top'; \
	signoff run signoff/hjp_engine_errata.toml $(SIGNOFF_FLAGS) || status=1; \
	date -u '+%H:%M:%S project checks'; \
	$(MAKE) -k checks-errata || status=1; \
	date -u '+%H:%M:%S end'; \
	exit $$status

signoff-1.2:
	@date -u '+%H:%M:%S synthesis'
	$(MAKE) synth
	@date -u '+%H:%M:%S slice of release 1.0'
	$(MAKE) slice-final
	@date -u '+%H:%M:%S top of release 1.1, the start of the frozen check'
	$(MAKE) engine-final
	@date -u '+%H:%M:%S slice ECO of release 1.1 and its views'
	$(MAKE) eco-synth eco-slice eco-slice-views
	@date -u '+%H:%M:%S top of release 1.2 and its views'
	$(MAKE) recovery-engine recovery-engine-views
	status=0; \
	date -u '+%H:%M:%S sign-off of the slice'; \
	signoff run signoff/hjp_slice_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	date -u '+%H:%M:%S sign-off of the top'; \
	signoff run signoff/hjp_engine_recovery.toml $(SIGNOFF_FLAGS) || status=1; \
	date -u '+%H:%M:%S project checks'; \
	$(MAKE) -k checks-recovery || status=1; \
	date -u '+%H:%M:%S end'; \
	exit $$status

signoff-1.1:
	$(MAKE) synth
	$(MAKE) slice-final
	$(MAKE) engine-sources
	$(MAKE) eco eco-engine-views
	status=0; \
	signoff run signoff/hjp_slice_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/hjp_engine_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks-eco || status=1; \
	exit $$status

signoff-1.0:
	$(MAKE) synth
	$(MAKE) slice-final
	$(MAKE) engine-sources
	$(MAKE) slice-views engine-views
	status=0; \
	signoff run signoff/hjp_slice.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/hjp_engine.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# HAND-OFF VIEWS
# Each level's abstract and timing views for each corner, netlist,
# parasitics, GDS and DEF, the slice's flow constraints and the engine's
# constraints for each mode at the die level.
HANDOFF := $(BUILD)/handoff
handoff: slice-final engine-final slice-views engine-views
	mkdir -p $(HANDOFF)/hjp_slice $(HANDOFF)/hjp_engine
	cp build/hjp_slice/handoff/hjp_slice.lef build/hjp_slice/handoff/hjp_slice_*.lib \
	  build/hjp_slice/final/hjp_slice.v build/hjp_slice/final/hjp_slice.spef \
	  build/hjp_slice/final/hjp_slice.gds build/hjp_slice/final/hjp_slice.def \
	  $(SLICE_SDC) $(HANDOFF)/hjp_slice/
	cp build/hjp_engine/views/hjp_engine.lef build/hjp_engine/views/hjp_engine_*.lib \
	  build/hjp_engine/views/hjp_engine_*.sdc \
	  build/hjp_engine/final/hjp_engine.v build/hjp_engine/final/hjp_engine.spef \
	  build/hjp_engine/final/hjp_engine.gds build/hjp_engine/final/hjp_engine.def \
	  $(HANDOFF)/hjp_engine/

# CONTINUOUS INTEGRATION
# The slice of release 1.4 runs through placement. Its netlist, with the chains
# stitched, is proved equal to the RTL, and its placed DEF carries the
# slice's early check. The engine of release 1.4 is synthesized and carries
# its early check, but is not placed here.
SLICE_PLACED_DEF ?= build/relayout/hjp_slice/place/hjp_slice.def
SLICE_PLACED_NETLIST ?= build/relayout/hjp_slice/place/hjp_slice.v

# Mutants are part of the function checks since the bench first passed, and
# coverage since RTL freeze.
ENGINE_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

ci:
	ENGINE_FUNCTION_CHECKS=$(ENGINE_FUNCTION_CHECKS) \
	SLICE_PLACED_DEF=$(SLICE_PLACED_DEF) \
	SLICE_PLACED_NETLIST=$(SLICE_PLACED_NETLIST) \
	ENGINE_NETLIST=$(RELAYOUT_SYNTH_DIR)/hjp_engine/hjp_engine.v \
	bash scripts/ci_steps.sh

# MODELS
# The Murphi models run outside CI and need the rumur package.
.PHONY: model test-model
model:
	sh model/run_models.sh $(BUILD)/model

test-model:
	python3 -m pytest -q tests/test_model.py
