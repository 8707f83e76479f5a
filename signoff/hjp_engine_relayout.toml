include = ["signoff/hjp_engine.limits.toml", "signoff/hjp_engine_relayout.sources.toml"]
design = "designs/hjp_engine_relayout.json"
patience = 2

# The top is synthesized again from the RTL of release 1.4 and laid out on
# the slice of release 1.4.
[files]
synth = "build/relayout/synth/hjp_engine/hjp_engine.v"
def = "build/relayout/hjp_engine/final/hjp_engine.def"
gds = "build/relayout/hjp_engine/final/hjp_engine.gds"

# PINS AND OUTLINE
# The die's floorplan places the engine by its outline and reads its pins,
# so these stay as release 1.3 left them (make relayout-check-pins, against
# release 1.3's committed abstract). Everything inside is laid out anew.

# TARGETS OF RELEASE 1.4
# The placed cells keep the bound of release 1.2. The top's standard-cell
# power at full load must not exceed release 1.1's: 27.448 mW as sign-off
# reads it, as in releases 1.2 and 1.3, and 28.249 mW as the project's
# power check reads it (make relayout-check-power). The release record
# compares the slacks with those of release 1.3.
[[goal]]
figure = "placed_cells"
max = 34000

[[goal]]
figure = "top_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 27.448

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hjp_engine/flow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hjp_engine/flow.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hjp_engine/flow.sdc"]

# MACROS
[[macro]]
name = "hjp_slice"
lef = "build/relayout/hjp_slice/views/hjp_slice.lef"
gds = "build/relayout/hjp_slice/final/hjp_slice.gds"
lib = { slow = "build/relayout/hjp_slice/views/hjp_slice_slow.lib", typical = "build/relayout/hjp_slice/views/hjp_slice_typical.lib", fast = "build/relayout/hjp_slice/views/hjp_slice_fast.lib" }
report = "build/signoff/hjp_slice_relayout/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["models/macro_enables_pkg.sv", "models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# POWER WINDOW
# Full load is the sustained workload, so power and IR drop take the
# workload run's steady window, in which every slice is busy and every probe
# passes the filter. The run also steps the memory latency down afterwards,
# which is no part of full load.
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
# The slices release the raw resets through their own synchronizers, which
# the slice's sign-off checks, so at the top their reset pins end the search.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
to = ["u_slice*.rst_core_n", "u_slice*.rst_ring_n"]
reason = "raw resets into the slices, each released by the slice's own reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
reason = "raw resets, released through the top's reset synchronizers and the slices' own"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 clears the TAP controller and instruction at once, without a tck edge"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage*"]
reason = "the core reset, released in clk_core, goes through a second reset synchronizer into clk_ring for the top ring node's side"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_node.request*", "u_regs.u_node.ack_core*"]
reason = "four-phase request and acknowledge between the top ring node and the core"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_node.shadow_*", "u_regs.u_node.snapshot*"]
reason = "access and snapshot words held while the synchronized handshake is up"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_q*"]
reason = "MBIST run level decoded from the TAP instruction, synchronized into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done*", "u_mbist.fail*", "u_slice*.mbist_done", "u_slice*.mbist_fail"]
reason = "BIST status levels, held while the TAP captures them through its synchronizer"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top scan chain passes from clk_core to clk_ring flops"

# SCAN INPUTS
# Outside shift the constraints cut setup from the scan inputs, so the
# search takes them as asynchronous where they enter the slices.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "outside shift scan_en holds every scan mux on its functional input, so nothing captures the scan inputs"

# ALIGNED ADDRESS BITS
# Each slice ties bits 5 to 0 of its read address low, so its timing view
# has no arc on them, and the top's registers that carry them to the ports
# (the request buffers and, through their pass-through, the AR pin
# registers) take a value that never changes.
[[crossing]]
scheme = "static"
from = ["u_slice*.ar_addr"]
to = ["u_mem_port0.g_request[*].u_skid.main_data", "u_mem_port0.g_request[*].u_skid.skid_data", "u_mem_port1.g_request[*].u_skid.main_data", "u_mem_port1.g_request[*].u_skid.skid_data",
      "u_mem_port0.araddr_q", "u_mem_port1.araddr_q"]
reason = "bucket reads are 64-byte aligned, so bits 5 to 0 of each slice's read address are tied low"

# POWER
# The bumps stand on a 50 um pitch over the whole block, VDD and VSS
# alternating. Their feed points on the M9 straps are in the included
# sources file, which make relayout-engine writes from the new layout.

# PORT BUDGETS
# The specification gives the interface budgets in func and mbist. In shift
# the same budgets stand against the 10 ns clocks, and the scan ports get
# theirs.
[[timing.port]]
name = ["s_axis_probe_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["m_axis_result_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["m_axi_mem0_*", "m_axi_mem1_*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# COMMITTED VIEWS
# The abstract and the constraints for each mode, as make
# relayout-engine-views writes them. The timing views stay in build/ for their size.
[[rebuilt]]
committed = "views/relayout/hjp_engine/hjp_engine.lef"
built = "build/relayout/hjp_engine/views/hjp_engine.lef"

[[rebuilt]]
committed = "views/relayout/hjp_engine/hjp_engine_*.sdc"
built = "build/relayout/hjp_engine/views/hjp_engine_*.sdc"

# FAULTS
# A timing view that lost the setup check of m_axi_mem0_arready, the port
# with the least setup slack in releases 1.2 and 1.3, must fail the
# read-back of the views.
[[fault]]
name = "view_without_setup_check"
build = "python3 tests/faults/drop_view_arc.py build/relayout/hjp_engine/views/hjp_engine_slow.lib m_axi_mem0_arready setup_rising"
command = "make relayout-check-views"
says = "no setup check at m_axi_mem0_arready"
needs = ["build/relayout/hjp_engine/views/hjp_engine_slow.lib", "build/relayout/hjp_engine/views/hjp_engine_typical.lib", "build/relayout/hjp_engine/views/hjp_engine_fast.lib",
         "build/relayout/hjp_engine/views/hjp_engine_shift_slow.lib", "build/relayout/hjp_engine/views/hjp_engine_shift_typical.lib", "build/relayout/hjp_engine/views/hjp_engine_shift_fast.lib",
         "build/relayout/hjp_engine/views/hjp_engine.lef", "build/relayout/hjp_engine/views/hjp_engine_func.sdc", "build/relayout/hjp_engine/views/hjp_engine_mbist.sdc",
         "build/relayout/hjp_engine/views/hjp_engine_shift.sdc", "build/relayout/hjp_engine/views.work/port_slack_shift.tsv", "build/relayout/hjp_engine/final/hjp_engine.def"]

# A shift view whose chain output lost its clock-to-output arc must fail
# the read-back in shift mode.
[[fault]]
name = "shift_view_without_scan_out_arcs"
build = "python3 tests/faults/drop_pin_arcs.py build/relayout/hjp_engine/views/hjp_engine_shift_slow.lib 'scan_out[5]'"
command = "make relayout-check-views"
says = "no clock-to-output arc at scan_out[5]"
needs = ["build/relayout/hjp_engine/views/hjp_engine_slow.lib", "build/relayout/hjp_engine/views/hjp_engine_typical.lib", "build/relayout/hjp_engine/views/hjp_engine_fast.lib",
         "build/relayout/hjp_engine/views/hjp_engine_shift_slow.lib", "build/relayout/hjp_engine/views/hjp_engine_shift_typical.lib", "build/relayout/hjp_engine/views/hjp_engine_shift_fast.lib",
         "build/relayout/hjp_engine/views/hjp_engine.lef", "build/relayout/hjp_engine/views/hjp_engine_func.sdc", "build/relayout/hjp_engine/views/hjp_engine_mbist.sdc",
         "build/relayout/hjp_engine/views/hjp_engine_shift.sdc", "build/relayout/hjp_engine/views.work/port_slack_shift.tsv", "build/relayout/hjp_engine/final/hjp_engine.def"]

# An SRAM enable held high on idle cycles changes nothing at the pins, so
# only the bench's idle-cycle check and the check on the final netlists see it.
# The bench of release 1.4 reads the patched copies of the sources, so
# they are made again from the damaged rtl/.
[[fault]]
name = "fifo_read_idle"
patch = "tests/faults/fifo_read_idle.patch"
build = "make relayout-sources"
fails = "bench"

[[fault]]
name = "filter_enable_tied"
build = "python3 tests/faults/filter_enable_tied.py build/relayout/hjp_engine/final/hjp_engine.v"
needs = ["build/relayout/hjp_engine/final/hjp_engine.v", "build/relayout/hjp_slice/final/hjp_slice.v"]
command = "make relayout-check-sram-idle"
says = "macro enables high in"

# Each fault damages a copy of a built file that one of the project's own
# checks reads, and that check must fail on it. Sign-off books one core for
# each fault's command, so the timing checks run on one thread.
[[fault]]
name = "slvt_share"
build = "python3 tests/faults/slvt_share.py build/relayout/hjp_slice/final/hjp_slice.def 0.35"
command = "make relayout-check-slvt"
says = "FAIL hjp_slice: "
needs = ["build/relayout/hjp_slice/final/hjp_slice.def", "build/relayout/hjp_engine/final/hjp_engine.def"]

[[fault]]
name = "gate_enables_tied"
build = "python3 tests/faults/tie_gate_enables.py build/relayout/hjp_slice/final/hjp_slice.v"
command = "make relayout-check-gating"
says = "FAIL hjp_engine (final): "
needs = ["build/relayout/hjp_slice/final/hjp_slice.v", "build/relayout/hjp_engine/final/hjp_engine.v"]

# The power check simulates three runs and analyses each with parasitics.
# Sign-off took 25 minutes on this fault, 12 on the clean copy and 13 on
# the damaged one, so the fault is planted only at a release. Test mode
# holds every gate of the slice open, and the registers keep their own load
# enables, so the bench still passes and only the power figures move.
[[fault]]
name = "gates_in_test_mode"
build = "python3 tests/faults/tie_test_enables.py build/relayout/hjp_slice/final/hjp_slice.v"
command = "make relayout-check-power CHECK_THREADS=1"
says = "FAIL idle standard-cell power"
needs = ["build/relayout/hjp_slice/final/hjp_slice.v", "build/relayout/hjp_engine/final/hjp_engine.v",
         "build/relayout/hjp_slice/final/hjp_slice.spef", "build/relayout/hjp_engine/final/hjp_engine.spef"]
release = true

# The engine's own report is emptied when its run starts, so the fault and
# its clean run read the slice's report alone.
[[fault]]
name = "ir_over_limit"
build = "python3 tests/faults/ir_over_limit.py build/signoff/hjp_slice_relayout/report.json 2.5"
command = "make relayout-check-ir-sum CHECK_SIGNOFF_REPORTS=build/signoff/hjp_slice_relayout/report.json"
says = "FAIL sum of the levels' static drops"

[[fault]]
name = "loaded_port_register"
build = "python3 tests/faults/spef_load.py build/relayout/hjp_engine/final/hjp_engine.spef 'u_mem_port1.r_data_q[0]$_SDFFE_PP0P_' D 0.1"
command = "make relayout-check-flat-timing CHECK_THREADS=1"
says = "FAIL slow: worst setup slack"
needs = ["build/relayout/hjp_slice/final/hjp_slice.v", "build/relayout/hjp_engine/final/hjp_engine.v",
         "build/relayout/hjp_slice/final/hjp_slice.spef", "build/relayout/hjp_engine/final/hjp_engine.spef"]

# A net across the partition boundary whose top half has no parasitics is
# still counted as annotated by the timing engine, so the check compares both
# SPEF files with the netlists and must fail on the missing half.
[[fault]]
name = "boundary_net_without_top_half"
build = "python3 tests/faults/drop_boundary_net.py build/relayout/hjp_engine/final/hjp_engine.spef u_slice2 r_valid"
command = "make relayout-check-flat-timing CHECK_THREADS=1"
says = "FAIL slow: 1 driver carries timing without parasitics"
needs = ["build/relayout/hjp_slice/final/hjp_slice.v", "build/relayout/hjp_engine/final/hjp_engine.v",
         "build/relayout/hjp_slice/final/hjp_slice.spef", "build/relayout/hjp_engine/final/hjp_engine.spef"]

[[fault]]
name = "chains_crossed"
build = "python3 tests/faults/scan_cross.py build/relayout/hjp_engine/final/hjp_engine.v build/relayout/hjp_engine/results/asap7/hjp_engine/base/scan_chains.json 2 3"
command = "make relayout-check-scan-engine"
says = "FAIL chain 2 starts at port scan_in[3]"
needs = ["build/relayout/hjp_slice/final/hjp_slice.v", "build/relayout/hjp_engine/final/hjp_engine.v",
         "build/relayout/hjp_engine/results/asap7/hjp_engine/base/scan_chains.json"]

[[fault]]
name = "merge_valid_without_reset"
build = "python3 tests/faults/lost_reset.py build/relayout/synth/hjp_engine/hjp_engine.v u_merge.tvalid_q"
command = "make relayout-check-xprop"
says = "FAIL synthesized: "
needs = ["build/relayout/synth/hjp_slice/hjp_slice.v", "build/relayout/synth/hjp_engine/hjp_engine.v"]

[[fault]]
name = "slice_bist_fail_stuck"
build = "python3 tests/faults/stuck_output.py build/relayout/hjp_slice/final/hjp_slice.v mbist_fail 0"
command = "make relayout-check-bist"
says = "FAIL test=mbist,mbist_stuck on the final netlists"
needs = ["build/relayout/hjp_slice/final/hjp_slice.v", "build/relayout/hjp_engine/final/hjp_engine.v"]

# Repair buffers beyond the bound of release 1.2 must fail the count of the
# top's cells. The fault adds one more than the bound allows, so that it
# fails whatever count the layout itself reaches.
[[fault]]
name = "repeaters_over_bound"
build = "python3 tests/faults/add_repeaters.py build/relayout/hjp_engine/final/hjp_engine.def 9601"
command = "make recovery-repeaters RECOVERY_DEF=build/relayout/hjp_engine/final/hjp_engine.def"
says = "repeaters, over 9600"
needs = ["build/relayout/hjp_engine/final/hjp_engine.def"]

# Test mode left on in every clock gate of the top keeps its gated branches
# clocked. On the top of release 1.1 this raised the top's standard-cell
# power at full load from 28.249 to 31.402 mW, so the fault is caught on
# any new top above about 25.1 mW. Like the slice's fault, it runs only at
# a release.
[[fault]]
name = "top_gates_in_test_mode"
build = "python3 tests/faults/tie_test_enables.py build/relayout/hjp_engine/final/hjp_engine.v"
command = "make relayout-check-power CHECK_THREADS=1"
says = "FAIL top standard-cell power at full load"
needs = ["build/relayout/hjp_slice/final/hjp_slice.v", "build/relayout/hjp_engine/final/hjp_engine.v",
         "build/relayout/hjp_slice/final/hjp_slice.spef", "build/relayout/hjp_engine/final/hjp_engine.spef"]
release = true
