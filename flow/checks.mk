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
CHECK_BENCH_DIR ?= $(CHECK_ROOT)/tb
CHECK_BENCH ?= $(addprefix $(CHECK_BENCH_DIR)/,hjp_tb_pkg.sv hjp_tb_memory.sv hjp_engine_tb.sv)
CHECK_DESIGN ?= design.json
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
# Typical Liberty, as for sign-off's power figure. CHECK_POWER_MAX_TOP bounds
# the top's own standard-cell power at full load, in mW.
CHECK_POWER_CORNER ?= TT
CHECK_POWER_MAX_TOP ?=
check-power:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/check_power.py --simulator '$(FOUR_STATE_SIM)' \
	  --sta '$(POWER_STA_EXE)' --script scripts/power.tcl --stage '$(CHECK_STAGE_NAME)' --top hjp_engine \
	  --netlist $(CHECK_ENGINE_NETLIST) --netlist $(CHECK_SLICE_NETLIST) \
	  $(addprefix --block-instance ,$(CHECK_SLICES)) \
	  $(if $(CHECK_ENGINE_SPEF),--top-spef $(CHECK_ENGINE_SPEF) --block-spef $(CHECK_SLICE_SPEF)) \
	  $(addprefix --model ,$(CHECK_MODELS)) $(addprefix --bench ,$(CHECK_BENCH)) --bench-top hjp_engine_tb \
	  --dump-top tests/netlist/hjp_power_tb.sv --include $(CHECK_BENCH_DIR) \
	  --run workload=+test=workload:steady_start_ns:steady_end_ns \
	  --run idle=+test=idle:idle_start_ns:idle_end_ns \
	  --run one_slice=+test=one_slice:steady_start_ns:steady_end_ns \
	  --libs $(call check_list,$(call check_libs,$(CHECK_POWER_CORNER))) --corner $(CHECK_POWER_CORNER) \
	  --sdc constraints/hjp_engine/flow.sdc --kit-verilog $(CHECK_KIT_VERILOG) \
	  --work $(CHECK_WORK)/power/$(CHECK_STAGE) --threads $(CHECK_THREADS) \
	  $(if $(CHECK_POWER_MAX_TOP),--max-top-cell-power $(CHECK_POWER_MAX_TOP))

# IR DROP OF THE TWO LEVELS
CHECK_SIGNOFF_REPORTS ?= $(CHECK_ROOT)/build/signoff/hjp_engine/report.json \
  $(CHECK_ROOT)/build/signoff/hjp_slice/report.json
check-ir-sum:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/check_ir_sum.py $(CHECK_SIGNOFF_REPORTS)

# FLAT TIMING
# Every corner meets 0 ps, or the least slacks given here in ps.
CHECK_ENGINE_REFERENCE ?= $(CHECK_ROOT)/build/hjp_engine/views.work
CHECK_FLAT_MIN_SETUP_PS ?=
CHECK_FLAT_MIN_HOLD_PS ?=
check-flat-timing:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/check_flat_timing.py --sta '$(FLAT_STA_EXE)' \
	  --script scripts/flat_timing.tcl --top hjp_engine \
	  --top-netlist $(CHECK_ENGINE_NETLIST) --top-spef '$(CHECK_ENGINE_SPEF)' \
	  --block-netlist $(CHECK_SLICE_NETLIST) --block-spef '$(CHECK_SLICE_SPEF)' \
	  $(addprefix --instance ,$(CHECK_SLICES)) --sdc constraints/hjp_engine/flow.sdc --mode func \
	  --corner slow=$(call check_list,$(call check_libs,SS)) \
	  --corner fast=$(call check_list,$(call check_libs,FF)) \
	  $(foreach corner,slow fast,--reference $(corner)=$(CHECK_ENGINE_REFERENCE)/reference_$(corner).tsv) \
	  --work $(CHECK_WORK)/flat_timing --threads $(CHECK_THREADS) \
	  $(if $(CHECK_FLAT_MIN_SETUP_PS),--min-setup-ps $(CHECK_FLAT_MIN_SETUP_PS)) \
	  $(if $(CHECK_FLAT_MIN_HOLD_PS),--min-hold-ps $(CHECK_FLAT_MIN_HOLD_PS))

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
	  --design $(CHECK_DESIGN) --bench tests/netlist/hjp_engine_xprop_tb.sv \
	  --netlist $(CHECK_XPROP_ENGINE_NETLIST) --netlist $(CHECK_XPROP_SLICE_NETLIST) \
	  $(addprefix --model ,$(CHECK_MODELS)) --kit-verilog $(CHECK_KIT_VERILOG) --work $(CHECK_WORK)/xprop

# MEMORY BIST AND TAP
check-bist:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/check_bist.py --simulator '$(FOUR_STATE_SIM)' \
	  --stage '$(CHECK_STAGE_NAME)' --netlist $(CHECK_ENGINE_NETLIST) --netlist $(CHECK_SLICE_NETLIST) \
	  $(addprefix --model ,$(CHECK_MODELS)) $(addprefix --bench ,$(CHECK_BENCH)) --bench-top hjp_engine_tb \
	  --include $(CHECK_BENCH_DIR) --run +test=mbist --run '+test=mbist +mbist_stuck' \
	  --kit-verilog $(CHECK_KIT_VERILOG) --work $(CHECK_WORK)/bist/$(CHECK_STAGE)

# READ-BACK OF THE ENGINE'S VIEWS
# A wrapper with one engine, read by its abstract and timing views under the
# die-level constraints of each mode, one session a corner, against the port
# figures of the engine's last sign-off. views-expected writes those figures
# after a new sign-off.
VIEWS_STA_EXE ?= $(PNR_EXE)
CHECK_VIEWS_DIR ?= $(CHECK_ROOT)/build/hjp_engine/views
CHECK_VIEWS_EXPECTED ?= tests/cases/hjp_engine_port_slack.tsv
CHECK_VIEWS_TOLERANCE_PS ?= 15
CHECK_VIEWS_TOLERANCE_SHARE ?= 0
CHECK_VIEWS_SIGNOFF ?= $(CHECK_ROOT)/build/signoff/hjp_engine
check_view_corner = $(1)=$(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(2)_nldm_220122.lib.gz

# Shift is compared with sign-off's shift figures once views-expected has
# written them. Until then it is compared with the routed engine's own shift
# timing from make engine-views, whose header the check prints. Those
# figures give the outputs no credit for the clock tree shared with the
# reference register, so outputs may read up to that spread better.
CHECK_VIEWS_SIGNOFF_SHIFT ?= tests/cases/hjp_engine_port_slack_shift.tsv
CHECK_VIEWS_SHIFT_SIGNOFF := $(wildcard $(CHECK_VIEWS_SIGNOFF_SHIFT))
CHECK_VIEWS_EXPECTED_SHIFT ?= $(or $(CHECK_VIEWS_SHIFT_SIGNOFF),$(CHECK_ENGINE_REFERENCE)/port_slack_shift.tsv)
CHECK_VIEWS_SHIFT_CREDIT := $(if $(CHECK_VIEWS_SHIFT_SIGNOFF),,--uncredited)

# $(1) mode, $(2) stem of its timing views, $(3) expected figures, $(4) ports
# left out, $(5) ports that must have figures
check_view_mode = $(CHECK_PYTHON) scripts/check_views.py --mode $(1) --sta '$(VIEWS_STA_EXE)' \
  --script scripts/views_readback.tcl --def $(CHECK_ENGINE_DEF) \
  --lef $(CHECK_VIEWS_DIR)/hjp_engine.lef --tech-lef $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach corner,slow typical fast,--lib $(corner)=$(CHECK_VIEWS_DIR)/$(2)_$(corner).lib) \
  --kit-lib $(call check_view_corner,slow,SS) --kit-lib $(call check_view_corner,typical,TT) \
  --kit-lib $(call check_view_corner,fast,FF) --sdc $(CHECK_VIEWS_DIR)/hjp_engine_$(1).sdc \
  --expected $(3) --tolerance-ps $(CHECK_VIEWS_TOLERANCE_PS) \
  --tolerance-share $(CHECK_VIEWS_TOLERANCE_SHARE) --asynchronous rst_core_n rst_ring_n trst_n \
  $(if $(4),--unused $(4)) $(if $(5),--required $(5)) --work $(CHECK_WORK)/views/$(1)

.PHONY: check-views views-expected
# In func and mbist scan_en keeps every scan mux on its functional input, so
# the scan ports are left out there. MBIST is read with the functional views
# and figures only while its constraints apply exactly those of func. In
# shift scan_en and test_mode are constant, and every scan port must have
# its figures. Every mode runs, and any failure fails the target.
check-views:
	cd $(CHECK_ROOT) && status=0; \
	$(call check_view_mode,func,hjp_engine,$(CHECK_VIEWS_EXPECTED),'scan_in*' 'scan_out*',) || status=1; \
	{ $(CHECK_PYTHON) flow/hjp_engine/views_sdc.py --flow-sdc constraints/hjp_engine/flow.sdc \
	    --mode mbist --same-as func && \
	  $(call check_view_mode,mbist,hjp_engine,$(CHECK_VIEWS_EXPECTED),'scan_in*' 'scan_out*',); } || status=1; \
	$(call check_view_mode,shift,hjp_engine_shift,$(CHECK_VIEWS_EXPECTED_SHIFT),scan_en test_mode,'scan_in*' 'scan_out*') \
	  $(CHECK_VIEWS_SHIFT_CREDIT) || status=1; \
	exit $$status

views-expected:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/port_slack.py --signoff $(CHECK_VIEWS_SIGNOFF) \
	  --def $(CHECK_ENGINE_DEF) --mode func --out $(CHECK_VIEWS_EXPECTED)
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/port_slack.py --signoff $(CHECK_VIEWS_SIGNOFF) \
	  --def $(CHECK_ENGINE_DEF) --mode shift --out $(CHECK_VIEWS_SIGNOFF_SHIFT)

# SRAM ENABLES ON IDLE CYCLES
check-sram-idle:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/check_sram_idle.py --simulator '$(FOUR_STATE_SIM)' \
	  --stage '$(CHECK_STAGE_NAME)' --netlist $(CHECK_ENGINE_NETLIST) --netlist $(CHECK_SLICE_NETLIST) \
	  $(addprefix --model ,$(CHECK_MODELS)) $(addprefix --bench ,$(CHECK_BENCH)) --bench-top hjp_engine_tb \
	  --include $(CHECK_BENCH_DIR) --run +test=idle \
	  --kit-verilog $(CHECK_KIT_VERILOG) --work $(CHECK_WORK)/sram_idle/$(CHECK_STAGE)

# SLICE FLOORPLAN AND CHAINS
# The same check as slice-check, on the placed DEF as it stands in build/,
# without making placement first.
CHECK_FLOORPLAN_DEF ?= $(CHECK_ROOT)/build/hjp_slice/place/hjp_slice.def
CHECK_FLOORPLAN_PLAN ?= $(CHECK_ROOT)/build/hjp_slice/floorplan/floorplan.json
check-floorplan:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/check_floorplan.py --def $(CHECK_FLOORPLAN_DEF) \
	  $(addprefix --lef ,$(SLICE_CHECK_LEFS)) --config $(SLICE_CONFIG) --plan $(CHECK_FLOORPLAN_PLAN)

# CHECKS OF THE ECO
# The same checks on the netlists, layouts, views and sign-off reports of
# the ECO of release 1.1, with the patched bench. eco-check-NAME runs one
# of them. A setting given on the command line, as a planted fault gives
# it, stands.
ECO_CHECK_VIEWS ?= $(CHECK_ROOT)/build/eco/hjp_engine/views
eco_check_setting = $(if $(filter command line,$(origin $(1))),,$(1)='$(2)')
ECO_CHECK_SETTINGS = \
  $(call eco_check_setting,CHECK_SLICE_FINAL,$(CHECK_ROOT)/build/eco/hjp_slice/final) \
  $(call eco_check_setting,CHECK_ENGINE_FINAL,$(CHECK_ROOT)/build/eco/hjp_engine/final) \
  $(call eco_check_setting,CHECK_XPROP_SLICE_NETLIST,$(CHECK_ROOT)/build/eco/synth/hjp_slice/hjp_slice.v) \
  $(call eco_check_setting,CHECK_BENCH_DIR,$(CHECK_ROOT)/build/eco/src/tb) \
  $(call eco_check_setting,CHECK_DESIGN,designs/hjp_engine_eco.json) \
  $(call eco_check_setting,CHECK_WORK,$(CHECK_ROOT)/build/checks-eco) \
  $(call eco_check_setting,CHECK_SIGNOFF_REPORTS,$(CHECK_ROOT)/build/signoff/hjp_engine_eco/report.json $(CHECK_ROOT)/build/signoff/hjp_slice_eco/report.json) \
  $(call eco_check_setting,CHECK_ENGINE_REFERENCE,$(ECO_CHECK_VIEWS).work) \
  $(call eco_check_setting,CHECK_VIEWS_DIR,$(ECO_CHECK_VIEWS)) \
  $(call eco_check_setting,CHECK_VIEWS_SIGNOFF,$(CHECK_ROOT)/build/signoff/hjp_engine_eco) \
  $(call eco_check_setting,CHECK_VIEWS_EXPECTED,tests/cases/hjp_engine_eco_port_slack.tsv) \
  $(call eco_check_setting,CHECK_VIEWS_SIGNOFF_SHIFT,tests/cases/hjp_engine_eco_port_slack_shift.tsv)

ECO_CHECKS := check-slvt check-gating check-power check-ir-sum check-flat-timing check-scan-slice \
  check-scan-engine check-xprop check-bist check-views check-sram-idle
.PHONY: checks-eco eco-views-expected $(addprefix eco-,$(ECO_CHECKS))
checks-eco: $(addprefix eco-,$(ECO_CHECKS)) eco-engine-same

$(addprefix eco-,$(ECO_CHECKS)): eco-%:
	$(MAKE) --no-print-directory $* $(ECO_CHECK_SETTINGS)

eco-views-expected:
	$(MAKE) --no-print-directory views-expected $(ECO_CHECK_SETTINGS)

# CHECKS OF RELEASE 1.2
# The same checks on the new top of release 1.2 with the slice of release
# 1.1. The top's standard-cell power at full load must fall below the
# 28.249 mW of release 1.1 (make eco-check-power). Flat timing must keep
# release 1.1's worst slacks at every corner, which are the setup of the
# slow corner and the hold of the fast one. checks-recovery also counts the
# top's repeaters.
#
# The views' read-back allows a port to read better than sign-off by 6% of
# its slack where that is more than 15 ps. Sign-off times the slices by
# their functional views in shift too, while the shift views take their
# shift views, so on a path through a slice the two differ in proportion to
# its length: the new top's scan_in[14] reads 285.0 ps of hold at the slow
# corner in the views against sign-off's 269.5 ps.
RECOVERY_CHECK_VIEWS ?= $(CHECK_ROOT)/build/recovery/hjp_engine/views
RECOVERY_CHECK_SETTINGS = \
  $(call eco_check_setting,CHECK_SLICE_FINAL,$(CHECK_ROOT)/build/eco/hjp_slice/final) \
  $(call eco_check_setting,CHECK_ENGINE_FINAL,$(CHECK_ROOT)/build/recovery/hjp_engine/final) \
  $(call eco_check_setting,CHECK_XPROP_SLICE_NETLIST,$(CHECK_ROOT)/build/eco/synth/hjp_slice/hjp_slice.v) \
  $(call eco_check_setting,CHECK_BENCH_DIR,$(CHECK_ROOT)/build/eco/src/tb) \
  $(call eco_check_setting,CHECK_DESIGN,designs/hjp_engine_eco.json) \
  $(call eco_check_setting,CHECK_WORK,$(CHECK_ROOT)/build/checks-recovery) \
  $(call eco_check_setting,CHECK_SIGNOFF_REPORTS,$(CHECK_ROOT)/build/signoff/hjp_engine_recovery/report.json $(CHECK_ROOT)/build/signoff/hjp_slice_eco/report.json) \
  $(call eco_check_setting,CHECK_ENGINE_REFERENCE,$(RECOVERY_CHECK_VIEWS).work) \
  $(call eco_check_setting,CHECK_VIEWS_DIR,$(RECOVERY_CHECK_VIEWS)) \
  $(call eco_check_setting,CHECK_VIEWS_SIGNOFF,$(CHECK_ROOT)/build/signoff/hjp_engine_recovery) \
  $(call eco_check_setting,CHECK_VIEWS_EXPECTED,tests/cases/hjp_engine_recovery_port_slack.tsv) \
  $(call eco_check_setting,CHECK_VIEWS_SIGNOFF_SHIFT,tests/cases/hjp_engine_recovery_port_slack_shift.tsv) \
  $(call eco_check_setting,CHECK_POWER_MAX_TOP,28.249) \
  $(call eco_check_setting,CHECK_FLAT_MIN_SETUP_PS,31.66) \
  $(call eco_check_setting,CHECK_FLAT_MIN_HOLD_PS,7.30) \
  $(call eco_check_setting,CHECK_VIEWS_TOLERANCE_SHARE,0.06)

.PHONY: checks-recovery recovery-views-expected $(addprefix recovery-,$(ECO_CHECKS))
checks-recovery: $(addprefix recovery-,$(ECO_CHECKS)) recovery-repeaters

$(addprefix recovery-,$(ECO_CHECKS)): recovery-%:
	$(MAKE) --no-print-directory $* $(RECOVERY_CHECK_SETTINGS)

recovery-views-expected:
	$(MAKE) --no-print-directory views-expected $(RECOVERY_CHECK_SETTINGS)

# CHECKS OF RELEASE 1.3
# The same checks on the slice of release 1.3 and the top of release 1.2,
# extracted again with it. No margin of release 1.2 may be given away: flat
# timing keeps its worst slacks, and the top's standard-cell power stays
# below release 1.1's, as release 1.2 set. The views' read-back keeps
# release 1.2's allowance for paths through the slices in shift.
ERRATA_CHECK_VIEWS ?= $(CHECK_ROOT)/build/errata/hjp_engine/views
ERRATA_CHECK_SETTINGS = \
  $(call eco_check_setting,CHECK_SLICE_FINAL,$(CHECK_ROOT)/build/errata/hjp_slice/final) \
  $(call eco_check_setting,CHECK_ENGINE_FINAL,$(CHECK_ROOT)/build/errata/hjp_engine/final) \
  $(call eco_check_setting,CHECK_XPROP_SLICE_NETLIST,$(CHECK_ROOT)/build/errata/synth/hjp_slice/hjp_slice.v) \
  $(call eco_check_setting,CHECK_BENCH_DIR,$(CHECK_ROOT)/build/errata/src/tb) \
  $(call eco_check_setting,CHECK_DESIGN,designs/hjp_engine_errata.json) \
  $(call eco_check_setting,CHECK_WORK,$(CHECK_ROOT)/build/checks-errata) \
  $(call eco_check_setting,CHECK_SIGNOFF_REPORTS,$(CHECK_ROOT)/build/signoff/hjp_engine_errata/report.json $(CHECK_ROOT)/build/signoff/hjp_slice_errata/report.json) \
  $(call eco_check_setting,CHECK_ENGINE_REFERENCE,$(ERRATA_CHECK_VIEWS).work) \
  $(call eco_check_setting,CHECK_VIEWS_DIR,$(ERRATA_CHECK_VIEWS)) \
  $(call eco_check_setting,CHECK_VIEWS_SIGNOFF,$(CHECK_ROOT)/build/signoff/hjp_engine_errata) \
  $(call eco_check_setting,CHECK_VIEWS_EXPECTED,tests/cases/hjp_engine_errata_port_slack.tsv) \
  $(call eco_check_setting,CHECK_VIEWS_SIGNOFF_SHIFT,tests/cases/hjp_engine_errata_port_slack_shift.tsv) \
  $(call eco_check_setting,CHECK_POWER_MAX_TOP,28.249) \
  $(call eco_check_setting,CHECK_FLAT_MIN_SETUP_PS,34.45) \
  $(call eco_check_setting,CHECK_FLAT_MIN_HOLD_PS,9.37) \
  $(call eco_check_setting,CHECK_VIEWS_TOLERANCE_SHARE,0.06)

.PHONY: checks-errata errata-views-expected $(addprefix errata-,$(ECO_CHECKS))
checks-errata: $(addprefix errata-,$(ECO_CHECKS)) errata-engine-same
	$(MAKE) --no-print-directory recovery-repeaters RECOVERY_DEF=$(CHECK_ROOT)/build/errata/hjp_engine/final/hjp_engine.def

$(addprefix errata-,$(ECO_CHECKS)): errata-%:
	$(MAKE) --no-print-directory $* $(ERRATA_CHECK_SETTINGS)

errata-views-expected:
	$(MAKE) --no-print-directory views-expected $(ERRATA_CHECK_SETTINGS)

# CHECKS OF RELEASE 1.4
# The same checks on the new layouts of both levels, from release 1.4's
# patched sources and bench. The top's standard-cell power must stay below
# release 1.1's, and the views' read-back keeps the allowance of releases
# 1.2 and 1.3 for paths through the slices in shift. checks-relayout also
# counts the top's repeaters, and checks the global routes, the port
# distances, the crosstalk bound, and the pins and outlines against release
# 1.3's.
#
# Flat timing is held to 0 ps here. The release record compares its worst
# slacks with those of release 1.3 (+34.45 and +9.37 ps).
RELAYOUT_CHECK_VIEWS ?= $(CHECK_ROOT)/build/relayout/hjp_engine/views
RELAYOUT_CHECK_WORK ?= $(CHECK_ROOT)/build/checks-relayout
RELAYOUT_FLAT_MIN_SETUP_PS ?= 0
RELAYOUT_FLAT_MIN_HOLD_PS ?= 0
RELAYOUT_CHECK_SETTINGS = \
  $(call eco_check_setting,CHECK_SLICE_FINAL,$(CHECK_ROOT)/build/relayout/hjp_slice/final) \
  $(call eco_check_setting,CHECK_ENGINE_FINAL,$(CHECK_ROOT)/build/relayout/hjp_engine/final) \
  $(call eco_check_setting,CHECK_XPROP_SLICE_NETLIST,$(CHECK_ROOT)/build/relayout/synth/hjp_slice/hjp_slice.v) \
  $(call eco_check_setting,CHECK_XPROP_ENGINE_NETLIST,$(CHECK_ROOT)/build/relayout/synth/hjp_engine/hjp_engine.v) \
  $(call eco_check_setting,CHECK_BENCH_DIR,$(CHECK_ROOT)/build/relayout/src/tb) \
  $(call eco_check_setting,CHECK_DESIGN,designs/hjp_engine_relayout.json) \
  $(call eco_check_setting,CHECK_WORK,$(RELAYOUT_CHECK_WORK)) \
  $(call eco_check_setting,CHECK_SIGNOFF_REPORTS,$(CHECK_ROOT)/build/signoff/hjp_engine_relayout/report.json $(CHECK_ROOT)/build/signoff/hjp_slice_relayout/report.json) \
  $(call eco_check_setting,CHECK_ENGINE_REFERENCE,$(RELAYOUT_CHECK_VIEWS).work) \
  $(call eco_check_setting,CHECK_VIEWS_DIR,$(RELAYOUT_CHECK_VIEWS)) \
  $(call eco_check_setting,CHECK_VIEWS_SIGNOFF,$(CHECK_ROOT)/build/signoff/hjp_engine_relayout) \
  $(call eco_check_setting,CHECK_VIEWS_EXPECTED,tests/cases/hjp_engine_relayout_port_slack.tsv) \
  $(call eco_check_setting,CHECK_VIEWS_SIGNOFF_SHIFT,tests/cases/hjp_engine_relayout_port_slack_shift.tsv) \
  $(call eco_check_setting,CHECK_POWER_MAX_TOP,28.249) \
  $(call eco_check_setting,CHECK_FLAT_MIN_SETUP_PS,$(RELAYOUT_FLAT_MIN_SETUP_PS)) \
  $(call eco_check_setting,CHECK_FLAT_MIN_HOLD_PS,$(RELAYOUT_FLAT_MIN_HOLD_PS)) \
  $(call eco_check_setting,CHECK_VIEWS_TOLERANCE_SHARE,0.06)

.PHONY: checks-relayout $(addprefix relayout-,$(ECO_CHECKS))
.PHONY: relayout-check-overflow relayout-check-distances relayout-check-crosstalk
checks-relayout: $(addprefix relayout-,$(ECO_CHECKS)) relayout-check-overflow relayout-check-distances \
  relayout-check-crosstalk relayout-check-pins
	$(MAKE) --no-print-directory recovery-repeaters RECOVERY_DEF=$(CHECK_ROOT)/build/relayout/hjp_engine/final/hjp_engine.def

$(addprefix relayout-,$(ECO_CHECKS)): relayout-%:
	$(MAKE) --no-print-directory $* $(RELAYOUT_CHECK_SETTINGS)

# GLOBAL ROUTES WITHOUT OVERFLOW
# No gcell edge of either level may be over capacity after the repair's
# incremental route. Each level is read from the flow's work folder: the
# congestion report and the log of the global route, which tells a clean
# route (no report written) from one that did not run.
RELAYOUT_OVERFLOW_SLICE_WORK ?= $(CHECK_ROOT)/build/relayout/hjp_slice/orfs
RELAYOUT_OVERFLOW_ENGINE_WORK ?= $(CHECK_ROOT)/build/relayout/hjp_engine
relayout_route = $(1)/reports/asap7/$(2)/base/congestion_post_repair_timing.rpt $(1)/logs/asap7/$(2)/base/5_1_grt.log
relayout-check-overflow:
	cd $(CHECK_ROOT) && $(CHECK_PYTHON) scripts/check_overflow.py \
	  --route hjp_slice $(call relayout_route,$(RELAYOUT_OVERFLOW_SLICE_WORK),hjp_slice) \
	  --route hjp_engine $(call relayout_route,$(RELAYOUT_OVERFLOW_ENGINE_WORK),hjp_engine)

# PORT DISTANCES
# Manhattan distances in um on the final DEF: from each result pin to the
# merge's output register behind its buffers, and from every pin to its
# buffer. A west pin's buffer stands beside it. A pin over a slice has its
# buffer in the spine 10 um from the slice's edge, 67.2 um from the pin, and
# a group of pins 128 nm apart spreads its buffers up to 5.4 um along the
# row (Layouts of release 1.4 in the plan).
RELAYOUT_MAX_RESULT_REGISTER_UM ?= 44
RELAYOUT_MAX_EDGE_CELL_UM ?= 5
RELAYOUT_MAX_ACROSS_CELL_UM ?= 73
RELAYOUT_DISTANCES_DEF ?= $(CHECK_ROOT)/build/relayout/hjp_engine/final/hjp_engine.def
RELAYOUT_DISTANCES_SLICE_LEF ?= $(CHECK_ROOT)/build/relayout/hjp_slice/views/hjp_slice.lef
relayout-check-distances:
	$(MAKE) --no-print-directory port-distances DISTANCES_DEF=$(RELAYOUT_DISTANCES_DEF) \
	  DISTANCES_LEFS='$(filter-out %/hjp_slice.lef,$(DISTANCES_LEFS)) $(RELAYOUT_DISTANCES_SLICE_LEF)' \
	  DISTANCES_LIMITS='--max-register result=$(RELAYOUT_MAX_RESULT_REGISTER_UM) \
	    $(foreach group,probe result scan_in scan_out,--max-cell $(group)=$(RELAYOUT_MAX_EDGE_CELL_UM)) \
	    $(foreach group,mem0_r mem1_r mem0_ar mem1_ar ring_in ring_out,--max-cell $(group)=$(RELAYOUT_MAX_ACROSS_CELL_UM))' \
	  DISTANCES_OUT=$(RELAYOUT_CHECK_WORK)/distances/hjp_engine.tsv

# CROSSTALK BOUND
# The summary of make relayout-crosstalk, which runs after sign-off on its
# extractions.
relayout-check-crosstalk: relayout-crosstalk-check
