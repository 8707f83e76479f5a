CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_WORK ?= $(CHECK_ROOT)/build/checks
CHECK_PYTHON ?= python3

# TOOLS
# The four-state simulator and the router's timing engine come from the
# tools' make include. FOUR_STATE_SIM is a command with {files} (a file list)
# and {top} in place of its inputs.
FOUR_STATE_SIM ?=
FLAT_STA_EXE ?= $(PNR_EXE)
POWER_STA_EXE ?= sta
CHECK_THREADS ?= 4

# KIT
CHECK_KIT := $(FLOW_HOME)/platforms/asap7
CHECK_KIT_VERILOG := $(CHECK_KIT)/verilog/stdcell
CHECK_LIB_DIR := $(CHECK_KIT)/lib/NLDM
check_libs = $(foreach vt,LVT RVT SLVT, \
  $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(foreach macro,fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128,$(CHECK_LIB_DIR)/$(macro).lib)
check_comma := ,
check_empty :=
check_space := $(check_empty) $(check_empty)
check_list = $(subst $(check_space),$(check_comma),$(strip $(1)))

CHECK_MODELS := $(addprefix $(CHECK_ROOT)/models/,macro_enables_pkg.sv fakeram_256x128.v fakeregfile_64x64.v fakeregfile_128x64.v)
CHECK_BENCH := $(addprefix $(CHECK_ROOT)/tb/,hjp_tb_pkg.sv hjp_tb_memory.sv hjp_engine_tb.sv)
CHECK_SLICES := u_slice0 u_slice1 u_slice2 u_slice3

# NETLISTS
# CHECK_STAGE=synth runs the checks that read netlists on the synthesized
# ones, before the layout exists. CHECK_STAGE_NAME names a mixed set, such as
# the synthesized top with the routed slices, in the output.
CHECK_STAGE ?= final
CHECK_STAGE_NAME ?= $(CHECK_STAGE)
CHECK_SLICE_FINAL ?= $(CHECK_ROOT)/build/hjp_slice/final
CHECK_ENGINE_FINAL ?= $(CHECK_ROOT)/build/hjp_engine/final
ifeq ($(CHECK_STAGE),synth)
CHECK_SLICE_NETLIST ?= $(CHECK_ROOT)/build/synth/hjp_slice/hjp_slice.v
CHECK_ENGINE_NETLIST ?= $(CHECK_ROOT)/build/synth/hjp_engine/hjp_engine.v
CHECK_SLICE_SPEF ?=
CHECK_ENGINE_SPEF ?=
else
CHECK_SLICE_NETLIST ?= $(CHECK_SLICE_FINAL)/hjp_slice.v
CHECK_ENGINE_NETLIST ?= $(CHECK_ENGINE_FINAL)/hjp_engine.v
CHECK_SLICE_SPEF ?= $(CHECK_SLICE_FINAL)/hjp_slice.spef
CHECK_ENGINE_SPEF ?= $(CHECK_ENGINE_FINAL)/hjp_engine.spef
endif
CHECK_SLICE_DEF ?= $(CHECK_SLICE_FINAL)/hjp_slice.def
CHECK_ENGINE_DEF ?= $(CHECK_ENGINE_FINAL)/hjp_engine.def

.PHONY: checks check-slvt check-gating check-power check-ir-sum check-flat-timing \
  check-scan check-scan-slice check-scan-engine check-xprop check-bist check-sram-idle \
  check-views views-expected check-floorplan

checks: check-slvt check-gating check-power check-ir-sum check-flat-timing check-scan check-xprop check-bist \
  check-views check-sram-idle check-floorplan

# SLVT SHARE
check-slvt:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/check_slvt.py \
	  --level hjp_slice=$(CHECK_SLICE_DEF) --level hjp_engine=$(CHECK_ENGINE_DEF) --copies hjp_slice=4

# CLOCK GATING
check-gating:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/check_gating.py --top hjp_engine --stage '$(CHECK_STAGE_NAME)' \
	  $(CHECK_ENGINE_NETLIST) $(CHECK_SLICE_NETLIST)

# POWER AGAINST FULL LOAD
# Typical Liberty, as for sign-off's power figure.
CHECK_POWER_CORNER ?= TT
check-power:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/check_power.py --simulator '$(FOUR_STATE_SIM)' \
	  --sta '$(POWER_STA_EXE)' --script scripts/power.tcl --stage '$(CHECK_STAGE_NAME)' --top hjp_engine \
	  --netlist $(CHECK_ENGINE_NETLIST) --netlist $(CHECK_SLICE_NETLIST) \
	  $(addprefix --block-instance ,$(CHECK_SLICES)) \
	  $(if $(CHECK_ENGINE_SPEF),--top-spef $(CHECK_ENGINE_SPEF) --block-spef $(CHECK_SLICE_SPEF)) \
	  $(addprefix --model ,$(CHECK_MODELS)) $(addprefix --bench ,$(CHECK_BENCH)) --bench-top hjp_engine_tb \
	  --dump-top tests/netlist/hjp_power_tb.sv --include tb \
	  --run workload=+test=workload:steady_start_ns:steady_end_ns \
	  --run idle=+test=idle:idle_start_ns:idle_end_ns \
	  --run one_slice=+test=one_slice:steady_start_ns:steady_end_ns \
	  --libs $(call check_list,$(call check_libs,$(CHECK_POWER_CORNER))) --corner $(CHECK_POWER_CORNER) \
	  --sdc constraints/hjp_engine/flow.sdc --kit-verilog $(CHECK_KIT_VERILOG) \
	  --work $(CHECK_WORK)/power/$(CHECK_STAGE) --threads $(CHECK_THREADS)

# IR DROP OF THE TWO LEVELS
CHECK_SIGNOFF_REPORTS ?= $(CHECK_ROOT)/build/signoff/hjp_engine/report.json \
  $(CHECK_ROOT)/build/signoff/hjp_slice/report.json
check-ir-sum:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/check_ir_sum.py $(CHECK_SIGNOFF_REPORTS)

# FLAT TIMING
CHECK_ENGINE_REFERENCE ?= $(CHECK_ROOT)/build/hjp_engine/views.work
check-flat-timing:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/check_flat_timing.py --sta '$(FLAT_STA_EXE)' \
	  --script scripts/flat_timing.tcl --top hjp_engine \
	  --top-netlist $(CHECK_ENGINE_NETLIST) --top-spef '$(CHECK_ENGINE_SPEF)' \
	  --block-netlist $(CHECK_SLICE_NETLIST) --block-spef '$(CHECK_SLICE_SPEF)' \
	  $(addprefix --instance ,$(CHECK_SLICES)) --sdc constraints/hjp_engine/flow.sdc --mode func \
	  --corner slow=$(call check_list,$(call check_libs,SS)) \
	  --corner fast=$(call check_list,$(call check_libs,FF)) \
	  $(foreach corner,slow fast,--reference $(corner)=$(CHECK_ENGINE_REFERENCE)/reference_$(corner).tsv) \
	  --work $(CHECK_WORK)/flat_timing --threads $(CHECK_THREADS)

# SCAN SHIFT
check-scan: check-scan-slice check-scan-engine

check-scan-slice:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/check_scan.py --simulator '$(FOUR_STATE_SIM)' \
	  --top hjp_slice --chains 3 --bench tests/scan/hjp_slice_scan_tb.sv \
	  --netlist $(CHECK_SLICE_NETLIST) $(addprefix --model ,$(filter %macro_enables_pkg.sv %fakeregfile_64x64.v %fakeregfile_128x64.v,$(CHECK_MODELS))) \
	  --kit-verilog $(CHECK_KIT_VERILOG) --work $(CHECK_WORK)/scan/hjp_slice

check-scan-engine:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/check_scan.py --simulator '$(FOUR_STATE_SIM)' \
	  --top hjp_engine --chains 16 --bench tests/scan/hjp_engine_scan_tb.sv \
	  --netlist $(CHECK_ENGINE_NETLIST) --netlist $(CHECK_SLICE_NETLIST) $(addprefix --model ,$(CHECK_MODELS)) \
	  --kit-verilog $(CHECK_KIT_VERILOG) --work $(CHECK_WORK)/scan/hjp_engine

# UNKNOWN OUTPUTS AFTER RESET
# The RTL and the synthesized netlist, whatever CHECK_STAGE says.
CHECK_XPROP_SLICE_NETLIST ?= $(CHECK_ROOT)/build/synth/hjp_slice/hjp_slice.v
CHECK_XPROP_ENGINE_NETLIST ?= $(CHECK_ROOT)/build/synth/hjp_engine/hjp_engine.v
check-xprop:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/check_xprop.py --simulator '$(FOUR_STATE_SIM)' \
	  --design design.json --bench tests/netlist/hjp_engine_xprop_tb.sv \
	  --netlist $(CHECK_XPROP_ENGINE_NETLIST) --netlist $(CHECK_XPROP_SLICE_NETLIST) \
	  $(addprefix --model ,$(CHECK_MODELS)) --kit-verilog $(CHECK_KIT_VERILOG) --work $(CHECK_WORK)/xprop

# MEMORY BIST AND TAP
check-bist:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/check_bist.py --simulator '$(FOUR_STATE_SIM)' \
	  --stage '$(CHECK_STAGE_NAME)' --netlist $(CHECK_ENGINE_NETLIST) --netlist $(CHECK_SLICE_NETLIST) \
	  $(addprefix --model ,$(CHECK_MODELS)) $(addprefix --bench ,$(CHECK_BENCH)) --bench-top hjp_engine_tb \
	  --include tb --run +test=mbist --run '+test=mbist +mbist_stuck' \
	  --kit-verilog $(CHECK_KIT_VERILOG) --work $(CHECK_WORK)/bist/$(CHECK_STAGE)

# READ-BACK OF THE ENGINE'S VIEWS
# A wrapper with one engine, read by its abstract and timing views under the
# die-level constraints, one session a corner, against the port figures of
# the engine's last sign-off. views-expected writes those figures after a new
# sign-off.
VIEWS_STA_EXE ?= $(PNR_EXE)
CHECK_VIEWS_DIR ?= $(CHECK_ROOT)/build/hjp_engine/views
CHECK_VIEWS_EXPECTED ?= tests/cases/hjp_engine_port_slack.tsv
CHECK_VIEWS_TOLERANCE_PS ?= 15
CHECK_VIEWS_TOLERANCE_SHARE ?= 0
CHECK_VIEWS_SIGNOFF ?= $(CHECK_ROOT)/build/signoff/hjp_engine
check_view_corner = $(1)=$(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(2)_nldm_220122.lib.gz

.PHONY: check-views views-expected
# The views hold the functional mode, in which scan_en keeps every scan mux on
# its functional input, so the scan ports' figures are not compared.
check-views:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/check_views.py --sta '$(VIEWS_STA_EXE)' \
	  --script scripts/views_readback.tcl --def $(CHECK_ENGINE_DEF) \
	  --lef $(CHECK_VIEWS_DIR)/hjp_engine.lef --tech-lef $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef \
	  $(foreach corner,slow typical fast,--lib $(corner)=$(CHECK_VIEWS_DIR)/hjp_engine_$(corner).lib) \
	  --kit-lib $(call check_view_corner,slow,SS) --kit-lib $(call check_view_corner,typical,TT) \
	  --kit-lib $(call check_view_corner,fast,FF) --sdc $(CHECK_VIEWS_DIR)/hjp_engine_func.sdc \
	  --expected $(CHECK_VIEWS_EXPECTED) --tolerance-ps $(CHECK_VIEWS_TOLERANCE_PS) \
	  --tolerance-share $(CHECK_VIEWS_TOLERANCE_SHARE) \
	  --asynchronous rst_core_n rst_ring_n trst_n --unused 'scan_in*' 'scan_out*' \
	  --work $(CHECK_WORK)/views

views-expected:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/port_slack.py --signoff $(CHECK_VIEWS_SIGNOFF) \
	  --def $(CHECK_ENGINE_DEF) --mode func --out $(CHECK_VIEWS_EXPECTED)

# SRAM ENABLES ON IDLE CYCLES
check-sram-idle:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/check_sram_idle.py --simulator '$(FOUR_STATE_SIM)' \
	  --stage '$(CHECK_STAGE_NAME)' --netlist $(CHECK_ENGINE_NETLIST) --netlist $(CHECK_SLICE_NETLIST) \
	  $(addprefix --model ,$(CHECK_MODELS)) $(addprefix --bench ,$(CHECK_BENCH)) --bench-top hjp_engine_tb \
	  --include tb --run +test=idle \
	  --kit-verilog $(CHECK_KIT_VERILOG) --work $(CHECK_WORK)/sram_idle/$(CHECK_STAGE)

# SLICE FLOORPLAN AND CHAINS
# The same check as slice-check, on the placed DEF as it stands in build/,
# without making placement first.
CHECK_FLOORPLAN_DEF ?= $(CHECK_ROOT)/build/hjp_slice/place/hjp_slice.def
CHECK_FLOORPLAN_PLAN ?= $(CHECK_ROOT)/build/hjp_slice/floorplan/floorplan.json
check-floorplan:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/check_floorplan.py --def $(CHECK_FLOORPLAN_DEF) \
	  $(addprefix --lef ,$(SLICE_CHECK_LEFS)) --config $(SLICE_CONFIG) --plan $(CHECK_FLOORPLAN_PLAN)
