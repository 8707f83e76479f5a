# TOOLS
GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# The layout flows run the stock flow with the router named here.
PNR_EXE ?= /usr/local/bin/laypnr
PNR_TOOL ?= $(PNR_EXE)

# The router's tree builder spends skew on timing unless this bounds it. The
# layout configurations pass it on as part of CTS_ARGS.
export PNR_CTS_OPTIONS ?= -max_skew 50

# The router's timing aim, sourced with the parasitics of the top of release
# 1.2 (flow/hjp_engine/settings_1_2.mk).
export PNR_TIMING_AIM_TCL ?= $(abspath tools/hooks/router_timing_aim.tcl)

# The router's repair on extracted wires after routing, its layer setting of
# long nets, and its report of failing paths, each sourced by a layout
# script through the variable of the same purpose.
export ENGINE_ROUTED_REPAIR_TCL ?= $(abspath tools/hooks/routed_repair.tcl)
export ENGINE_LONG_NET_TCL ?= $(abspath tools/hooks/long_net_layers.tcl)
export ENGINE_FAILING_PATHS_TCL ?= $(abspath tools/hooks/failing_paths.tcl)

# The router's weight of slack against area in the repair against the
# crosstalk bound (flow/common/bound_repair.tcl).
export BOUND_EFFORT_TCL ?= $(abspath tools/hooks/bound_repair_effort.tcl)

# Four-state simulator for the project's own netlist checks. The checks fill
# in the file list and the top module.
FOUR_STATE_SIM ?= poppy sim -nospecify --seed 1 -f {files} --top {top}

# SETTINGS
TOOL_THREADS ?= 4
SYNTH_EFFORT ?= high
EQ_WALL_S ?= 3600

.PHONY: synth-slice synth-engine eq-slice eq-engine eq-slice-flow FORCE
FORCE:

# A stage is redone when the hash of its inputs changes, never by file dates,
# because build/ outlives the checkout that made it. The sources are copied
# first, so that the netlist, the reference and the hash all see one text
# while the RTL is being edited. The stamp is rewritten only when its content
# differs, so make sees it as unchanged otherwise.
# $(1) level, $(2) sources, $(3) other inputs, $(4) settings, $(5) output root
define stage_inputs
	@rm -rf $(5)/$(1)/rtl.new
	@mkdir -p $(5)/$(1)/rtl.new
	@cp --parents $(2) $(5)/$(1)/rtl.new/
	@{ printf '%s\n' $(4); $(GATESYN) --version; cd $(5)/$(1)/rtl.new && sha256sum $(2); } > $@.list
	@sha256sum $(3) >> $@.list
	@sha256sum < $@.list > $@.new
	@if cmp -s $@.new $@ && [ -d $(5)/$(1)/rtl ]; then \
	  rm -rf $@.new $(5)/$(1)/rtl.new; \
	else \
	  rm -rf $(5)/$(1)/rtl; mv $(5)/$(1)/rtl.new $(5)/$(1)/rtl; mv $@.new $@; \
	  echo "$(1): inputs changed"; \
	fi
endef

# SYNTHESIS
# $(1) level, $(2) sources, $(3) constraints, $(4) macros, $(5) black boxes,
# $(6) output root
define synthesis_rules
$(6)/$(1)/inputs.sha256: FORCE
	$$(call stage_inputs,$(1),$(2),$(3) $(SLOW_LIBS) $(foreach m,$(4),$(LIB_DIR)/$(m).lib) tools/synth.tcl,'$(DONT_USE)' '$(SYNTH_EFFORT)' '$(5)',$(6))

$(6)/$(1)/$(1).v: $(6)/$(1)/inputs.sha256
	@echo "synthesis of $(1)"
	@rm -rf $(6)/$(1)/stages
	@SYNTH_TOP=$(1) SYNTH_OUT=$(6)/$(1) SYNTH_THREADS=$(TOOL_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(foreach m,$(4),$(LIB_DIR)/$(m).lib)" \
	SYNTH_LEFS="$(CELL_LEFS) $(foreach m,$(4),$(LEF_DIR)/$(m).lef)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOXES="$(5)" \
	SYNTH_RTL="$(addprefix $(6)/$(1)/rtl/,$(2))" \
	SYNTH_SDC=$(3) SYNTH_SDC_HELPERS=/opt/signoff \
	$(GATESYN) tools/synth.tcl > $(6)/$(1)/synth.log 2>&1 || { tail -20 $(6)/$(1)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-9]' $(6)/$(1)/synth.log
	@cat $(6)/$(1)/$(1).stat
endef

$(eval $(call synthesis_rules,hjp_slice,$(SLICE_RTL),$(SLICE_SDC),$(SLICE_MACROS),,$(SYNTH_DIR)))
$(eval $(call synthesis_rules,hjp_engine,$(ENGINE_RTL),$(ENGINE_SDC),$(ENGINE_MACROS),hjp_slice,$(SYNTH_DIR)))

synth-slice: $(SLICE_NETLIST)
synth-engine: $(ENGINE_NETLIST)

# ECO SYNTHESIS
# The patched slice, as the reference of the ECO's equivalence, and the
# ECO's added logic alone, from the patched sources under build/eco/src.
$(eval $(call synthesis_rules,hjp_slice,$(ECO_SLICE_RTL),$(SLICE_SDC),$(SLICE_MACROS),,$(ECO_SYNTH_DIR)))
$(eval $(call synthesis_rules,entry_waits,$(ECO_CELL_RTL),$(ECO_CELL_SDC),,,$(ECO_SYNTH_DIR)))
$(ECO_SYNTH_DIR)/hjp_slice/inputs.sha256 $(ECO_SYNTH_DIR)/entry_waits/inputs.sha256: $(ECO_SOURCES_STAMP)

# EQUIVALENCE
# The reference is written from the sources that synthesis read. The checker
# refuses paths through links and inputs in its own folder, so each job runs
# in the real build folder with its inputs one folder below.
# $(1) job, $(2) level, $(3) netlist, $(4) clocks, $(5) inputs held low,
# $(6) outputs that neither side compares
EQ_DIR = $(realpath $(BUILD))/eq
define equivalence_job
	@echo "equivalence of $(3) to the RTL of $(2)"
	@rm -rf $(EQ_DIR)/$(1)
	@mkdir -p $(EQ_DIR)/$(1)/in
	@$(GATESYN) ref --top $(2) $(foreach lib,$(CHECK_LIBS) $($(2)_MACRO_LIBS),--lib $(lib)) \
	  $(foreach b,$($(2)_BLACKBOXES),--blackbox $(b)) $(foreach p,$(6),--remove-port $(p)) \
	  --findings $(EQ_DIR)/$(1)/in/ref.findings -o $(EQ_DIR)/$(1)/in/ref.v \
	  $(addprefix $(SYNTH_DIR)/$(2)/rtl/,$($(2)_RTL)) > $(EQ_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/$(1)/ref.log; exit 1; }
	@cp -r $(SYNTH_DIR)/$(2)/stages $(EQ_DIR)/$(1)/in/stages
	@python3 tools/drop_ports.py $(3) $(EQ_DIR)/$(1)/in/net.v $(6)
	@python3 tools/eq_job.py --job $(EQ_DIR)/$(1)/job.yaml --top $(2) \
	  --libs "$(CHECK_LIBS) $($(2)_MACRO_LIBS)" --clocks "$(4)" --held "$(5)" \
	  --wall $(EQ_WALL_S) --threads $(TOOL_THREADS)
	@cd $(EQ_DIR)/$(1) && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -E 'Verdict|Found difference' eqcheck.log; exit $$status; }
endef

hjp_slice_RTL := $(SLICE_RTL)
hjp_slice_MACRO_LIBS := $(foreach m,$(SLICE_MACROS),$(LIB_DIR)/$(m).lib)
hjp_slice_BLACKBOXES :=
hjp_engine_RTL := $(ENGINE_RTL)
hjp_engine_MACRO_LIBS := $(foreach m,$(ENGINE_MACROS),$(LIB_DIR)/$(m).lib)
hjp_engine_BLACKBOXES := hjp_slice

eq-slice: $(SLICE_NETLIST)
	$(call equivalence_job,hjp_slice_synth,hjp_slice,$(SLICE_NETLIST),clk_core clk_ring,,)

eq-engine: $(ENGINE_NETLIST)
	$(call equivalence_job,hjp_engine_synth,hjp_engine,$(ENGINE_NETLIST),clk_core clk_ring tck,,)

# The slice netlist of the layout flow carries stitched chains, so scan_en is
# held low and the scan outputs are compared on neither side.
SLICE_FLOW_NETLIST ?= $(SLICE_NETLIST)
eq-slice-flow: $(SLICE_NETLIST) $(SLICE_FLOW_NETLIST)
	$(call equivalence_job,hjp_slice_flow,hjp_slice,$(SLICE_FLOW_NETLIST),clk_core clk_ring,scan_en,scan_out)

# ECO SYNTHESIS OF RELEASE 1.3
$(eval $(call synthesis_rules,hjp_slice,$(ERRATA_SLICE_RTL),$(SLICE_SDC),$(SLICE_MACROS),,$(ERRATA_SYNTH_DIR)))
$(eval $(call synthesis_rules,slice_errata,$(ERRATA_CELL_RTL),$(ERRATA_CELL_SDC),,,$(ERRATA_SYNTH_DIR)))

# SYNTHESIS OF RELEASE 1.4
# Both levels from the patched sources under build/relayout/src.
$(eval $(call synthesis_rules,hjp_slice,$(RELAYOUT_SLICE_RTL),$(SLICE_SDC),$(SLICE_MACROS),,$(RELAYOUT_SYNTH_DIR)))
$(eval $(call synthesis_rules,hjp_engine,$(RELAYOUT_ENGINE_RTL),$(ENGINE_SDC),$(ENGINE_MACROS),hjp_slice,$(RELAYOUT_SYNTH_DIR)))
$(RELAYOUT_SYNTH_DIR)/hjp_slice/inputs.sha256 $(RELAYOUT_SYNTH_DIR)/hjp_engine/inputs.sha256: $(RELAYOUT_SOURCES_STAMP)
$(ERRATA_SYNTH_DIR)/hjp_slice/inputs.sha256: $(ERRATA_SOURCES_STAMP)
