# MODE
# Sign-off passes SIGNOFF_MODE. Without it the file gives the layout flow's
# set: functional clocks, with scan_en and test_mode left free.
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {flow func shift mbist}} {
  error "hjp_slice constraints: unknown mode $sdc_mode"
}

# CLOCKS
set core_period 1000
set ring_period 4000
if {$sdc_mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register file macros have a typical view only, so they take twice the
# derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# TEST CONTROLS
if {$sdc_mode eq "shift"} {
  # The tester holds scan enable and test mode high for the whole shift.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode ne "flow"} {
  # Scan enable and test mode are tied low in functional use and during MBIST.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# PORT DRIVERS AND LOADS
# Timing views are written without the driving cell, because the abstract
# would otherwise count it into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# BUDGET REFERENCE
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# Every clk_core input of the slice comes from a register in the top. Its
# earliest arrival is that register's clock-to-output at the fast corner
# (about 32 ps for DFFHQNx1 after the early derate), of which 30 ps is
# assumed here. The top's own timing, with the slice's Liberty, checks it.
set top_register_min 30

# PROBE BUS
set probe_inputs [get_ports {wake probe_valid* probe_key* probe_row* probe_hash*}]
set_input_delay {*}$core -max 600 $probe_inputs
set_input_delay {*}$core -min $top_register_min $probe_inputs
set_output_delay {*}$core -max 700 [get_ports probe_ready]
set_output_delay {*}$core -min 0 [get_ports probe_ready]

# BUCKET READS
set ar_outputs [get_ports {ar_valid ar_addr* ar_id*}]
set_output_delay {*}$core -max 650 $ar_outputs
set_output_delay {*}$core -min 0 $ar_outputs
set_input_delay {*}$core -max 600 [get_ports ar_ready]
set_input_delay {*}$core -min $top_register_min [get_ports ar_ready]
set r_inputs [get_ports {r_valid r_id* r_resp* r_data*}]
set_input_delay {*}$core -max 450 $r_inputs
set_input_delay {*}$core -min $top_register_min $r_inputs

# RESULTS
set res_outputs [get_ports {res_valid res_row* res_payload*}]
set_output_delay {*}$core -max 600 $res_outputs
set_output_delay {*}$core -min 0 $res_outputs
set_input_delay {*}$core -max 600 [get_ports res_ready]
set_input_delay {*}$core -min $top_register_min [get_ports res_ready]

# MEMORY BIST
set_input_delay {*}$core -max 500 [get_ports mbist_run]
set_input_delay {*}$core -min $top_register_min [get_ports mbist_run]
set_output_delay {*}$core -max 500 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -min 0 [get_ports {mbist_done mbist_fail}]

# REGISTER RING
set_input_delay {*}$ring -max 2400 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 2400 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# SCAN
set scan_budget 500
if {$sdc_mode eq "shift"} {
  set scan_budget 5000
}
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# Only the flow leaves test_mode free. The scan outputs are gated by it, and
# a port-to-port path through that gate has no time left between the two
# scan budgets. Every sign-off mode holds test_mode constant.
if {$sdc_mode eq "flow"} {
  set_false_path -from [get_ports test_mode] -to [get_ports scan_out*]
}
# In the flow, scan_en also reaches the clk_ring flops under the 1 ns bound
# between the clocks. It only switches in shift, where both clocks run at
# 10 ns, so only its hold is kept here.
if {$sdc_mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks clk_ring]
}

# RESETS
# The raw resets are asynchronous and go only to reset synchronizers, so
# their assertion is bounded to one period of their clock and has no hold.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 1000
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_ring_n] 4000
set_false_path -hold -from [get_ports rst_ring_n]

# CROSSINGS BETWEEN CLK_RING AND CLK_CORE
# The ring node hands accesses over by a four-phase handshake through
# synchronizers, and holds the data until the far side acknowledges, so the
# data paths only need to settle within one clk_core period.
if {$sdc_mode in {flow func mbist}} {
  set_max_delay -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core] 1000
  set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring] 1000
}
# Hold is cut on these crossings in func and mbist only. In shift the tester
# runs both clocks in phase and every path between them is timed, so the flow
# keeps hold here too and repairs it once for both.
if {$sdc_mode in {func mbist}} {
  set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
}
