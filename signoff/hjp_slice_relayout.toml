include = "signoff/hjp_slice.limits.toml"
design = "designs/hjp_slice_relayout.json"

# The RTL of release 1.4 (release 1.3's with the patches of release 1.4) is
# both the reference for equivalence and the netlist that the new layout
# starts from.
[files]
synth = "build/relayout/synth/hjp_slice/hjp_slice.v"
def = "build/relayout/hjp_slice/final/hjp_slice.def"
gds = "build/relayout/hjp_slice/final/hjp_slice.gds"

# PINS AND OUTLINE
# The top places the four slices by their outline and reads their pins, so
# these stay as release 1.3 left them. make relayout-check-pins compares the
# new abstract with release 1.3's committed one, so that this release's
# build needs no layout of an earlier release. Everything inside is laid out
# anew.

# TARGETS OF RELEASE 1.4
# Only the limits. Counts of cells and nets against the start mean nothing
# for a new layout, and the release record compares its slacks with release
# 1.3's.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hjp_slice/flow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hjp_slice/flow.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hjp_slice/flow.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The engine's filter macro is simulated with the rest of the engine when
# the bench tests the slice where it stands.
[[macro]]
name = "fakeram_256x128"
model = ["models/macro_enables_pkg.sv", "models/fakeram_256x128.v"]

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
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
reason = "raw resets from the top, released through the slice's own reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage*"]
reason = "the core reset, released in clk_core, goes through a second reset synchronizer into clk_ring for the ring node's side"

[[crossing]]
scheme = "synchroniser"
from = ["u_node.request*", "u_node.ack_core*"]
reason = "four-phase request and acknowledge between the ring node and the core"

[[crossing]]
scheme = "qualified"
from = ["u_node.shadow_*", "u_node.snapshot*"]
reason = "access and snapshot words held while the synchronized handshake is up"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["probe_hash", "r_data"]
reason = "only the bucket index bits of each hash and the used bucket fields are read"

# LOCKUP LATCHES AND CONSTANT OUTPUTS
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_core to clk_ring flops"

[[allow]]
what = "constant_output"
names = ["ar_addr[0]", "ar_addr[1]", "ar_addr[2]", "ar_addr[3]", "ar_addr[4]", "ar_addr[5]"]
reason = "bucket reads are 64-byte aligned, so the low six address bits are 0"

# PORT BUDGETS
# The slice's own budgets toward the top, in every mode. Every entry names
# the modes, so that it comes after none of the locked clock entries.
[[timing.port]]
name = ["wake", "probe_valid*", "probe_key*", "probe_row*", "probe_hash*", "ar_ready", "res_ready"]
modes = ["func", "shift", "mbist"]
input_ns = [0.03, 0.6]

[[timing.port]]
name = ["probe_ready"]
modes = ["func", "shift", "mbist"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["ar_valid", "ar_addr*", "ar_id*"]
modes = ["func", "shift", "mbist"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["r_valid", "r_id*", "r_resp*", "r_data*"]
modes = ["func", "shift", "mbist"]
input_ns = [0.03, 0.45]

[[timing.port]]
name = ["res_valid", "res_row*", "res_payload*"]
modes = ["func", "shift", "mbist"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["mbist_run"]
modes = ["func", "shift", "mbist"]
input_ns = [0.03, 0.5]

[[timing.port]]
name = ["mbist_done", "mbist_fail"]
modes = ["func", "shift", "mbist"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 2.4]
output_ns = [0.0, 2.4]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["func", "shift", "mbist"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# COMMITTED VIEWS
# The abstract and timing views of the slice of release 1.4, as make
# relayout-slice-handoff writes them.
[[rebuilt]]
committed = "views/relayout/hjp_slice/hjp_slice.lef"
built = "build/relayout/hjp_slice/handoff/hjp_slice.lef"

[[rebuilt]]
committed = "views/relayout/hjp_slice/hjp_slice_*.lib"
built = "build/relayout/hjp_slice/handoff/hjp_slice_*.lib"

# FAULTS
# The chain check on the new netlist must fail on a flop without its scan
# enable. The chains are stitched again in the new placement, so the flop
# is taken from the new layout's own chain list.
[[fault]]
name = "scan_enable_lost"
build = "python3 tests/faults/scan_enable_low.py build/relayout/hjp_slice/final/hjp_slice.v build/relayout/hjp_slice/place/scan_chains.json 1"
command = "make check-scan-slice CHECK_SLICE_FINAL=build/relayout/hjp_slice/final"
says = "FAIL chain 1, resets released"
needs = ["build/relayout/hjp_slice/final/hjp_slice.v", "build/relayout/hjp_slice/place/scan_chains.json"]

# A pin moved by one track in the new abstract must fail the comparison
# with release 1.3's pins.
[[fault]]
name = "pin_moved"
build = "python3 tests/faults/move_pin.py build/relayout/hjp_slice/views/hjp_slice.lef 'probe_valid[0]' 0.144"
command = "make relayout-check-pins"
says = "FAIL hjp_slice: pin probe_valid[0] has other shapes"
needs = ["build/relayout/hjp_slice/views/hjp_slice.lef", "build/relayout/hjp_engine/views/hjp_engine.lef"]
