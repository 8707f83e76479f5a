include = "signoff/hjp_slice.limits.toml"
design = "designs/hjp_slice_errata.json"

# The reference for equivalence is the RTL of release 1.3 synthesized again.
[files]
synth = "build/errata/synth/hjp_slice/hjp_slice.v"
def = "build/errata/hjp_slice/final/hjp_slice.def"
gds = "build/errata/hjp_slice/final/hjp_slice.gds"

# ECO
# The start is the routed slice of release 1.2, which is that of release
# 1.1. The ECO adds the full-scoreboard gates and the late allocation
# register with its gate, and a buffer that taps the final decision beside
# final_q. It moves pins of cells of release 1.1's ECO (the entry-wait gate,
# its tap buffer, the gates of ID bits 8 and 9) and the BUSY adder's input,
# and links the new register into a scan chain. Fill and decap cells beside
# the new cells make room for them and are placed again round them, which
# placement does not count.
[frozen]
start = "build/eco/hjp_slice/final/hjp_slice.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the routed slice of release 1.2"

# Synthesized alone, the added logic is 21 cells (make errata-synth). The
# ECO adds the tap buffer, so the bound is 15% over the synthesis, as in
# release 1.1.
[[goal]]
figure = "cells_added"
max = 25

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The nets that the ECO changes by construction: the 64 bitmap outputs, 22
# new nets, the 6 nets of the two ID bits, the clock, reset and scan enable
# copies, the scan link, alloc_q's output and next state, the final decision
# and the issue request that the tap buffer leaves (100 in all). The router
# also routes again some neighbours of the new wires, for which the bound
# allows 15% more.
[[goal]]
figure = "nets_rerouted"
max = 115

# No margin of release 1.2 is given away. The bounds are release 1.2's
# sign-off figures (setup +12.968 ps, hold +7.862 ps, drop 0.314429%), which
# the release's documents round to +13.0 ps, +7.9 ps and 0.314%.
[[goal]]
figure = "setup_slack_ns"
min = 0.012968

[[goal]]
figure = "hold_slack_ns"
min = 0.007862

[[goal]]
figure = "ir_drop_pct"
max = 0.31443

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
# The abstract and timing views of the slice of release 1.3, as make
# errata-slice-views writes them.
[[rebuilt]]
committed = "views/errata/hjp_slice/hjp_slice.lef"
built = "build/errata/hjp_slice/handoff/hjp_slice.lef"

[[rebuilt]]
committed = "views/errata/hjp_slice/hjp_slice_*.lib"
built = "build/errata/hjp_slice/handoff/hjp_slice_*.lib"

# FAULTS
# The chain check on the ECO's netlist must fail on a flop without its scan
# enable.
[[fault]]
name = "scan_enable_lost"
build = "python3 tests/faults/scan_enable_low.py build/errata/hjp_slice/final/hjp_slice.v build/hjp_slice/place/scan_chains.json 1"
command = "make check-scan-slice CHECK_SLICE_FINAL=build/errata/hjp_slice/final"
says = "FAIL chain 1, resets released"
needs = ["build/errata/hjp_slice/final/hjp_slice.v", "build/hjp_slice/place/scan_chains.json"]
