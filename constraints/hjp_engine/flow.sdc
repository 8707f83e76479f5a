# MODE
# Sign-off passes SIGNOFF_MODE. Without it the file gives the layout flow's
# set: functional clocks, with scan_en and test_mode left free.
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {flow func shift mbist}} {
  error "hjp_engine constraints: unknown mode $sdc_mode"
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
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The filter macros have a typical view only, so they take twice the derate
# of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# TEST CONTROLS
if {$sdc_mode eq "shift"} {
  # The tester holds scan enable and test mode high for the whole shift.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode ne "flow"} {
  # Scan enable and test mode are tied low in functional use and during MBIST.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# BUDGET REFERENCE
source /opt/signoff/sdc.tcl
if {[info exists ::budget_reference]} {
  # Flat timing of both levels names the engine's own reference registers,
  # from which its sign-off and its views count the port budgets. The mean
  # over the flat design would take in the slices' registers as well.
  foreach {name clock} {core clk_core ring clk_ring tap tck} {
    set pin [get_pins [string map {[ \\[ ] \\]} [dict get $::budget_reference $clock]]]
    if {[llength $pin] != 1} {
      error "hjp_engine constraints: no single reference pin for $clock"
    }
    set $name [list -clock $clock -reference_pin $pin]
  }
} else {
  set core [at_mean_arrival clk_core]
  set ring [at_mean_arrival clk_ring]
  set tap [at_mean_arrival tck]
}

# PROBE INPUT
set probe_inputs [get_ports {s_axis_probe_tvalid s_axis_probe_tdata* s_axis_probe_tuser*}]
set_input_delay {*}$core -max 400 $probe_inputs
set_input_delay {*}$core -min 0 $probe_inputs
set_output_delay {*}$core -max 400 [get_ports s_axis_probe_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_probe_tready]

# RESULT OUTPUT
set result_outputs [get_ports {m_axis_result_tvalid m_axis_result_tdata* m_axis_result_tuser*}]
set_output_delay {*}$core -max 500 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs
set_input_delay {*}$core -max 500 [get_ports m_axis_result_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_result_tready]

# MEMORY PORTS
set memory_inputs [get_ports {m_axi_mem*_arready m_axi_mem*_rvalid m_axi_mem*_rid* m_axi_mem*_rdata* m_axi_mem*_rresp*}]
set memory_outputs [get_ports {m_axi_mem*_arvalid m_axi_mem*_araddr* m_axi_mem*_arid* m_axi_mem*_rready}]
set_input_delay {*}$core -max 550 $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max 550 $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# REGISTER RING
set_input_delay {*}$ring -max 1600 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 1600 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# TAP
set_input_delay {*}$tap -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 8000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# SCAN
set scan_budget 400
if {$sdc_mode eq "shift"} {
  set scan_budget 4000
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
# In the flow, scan_en and test_mode reach every scan mux and clock gate of
# the top and the slices within the 400 ps of a functional input, and the
# clk_ring flops under the 1 ns bound between the clocks. They only switch
# for shift, where the clocks run at 10 ns and the shift mode times them, so
# only their hold is kept here.
if {$sdc_mode eq "flow"} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
# Each slice ANDs its scan outputs with test_mode, but the slice's timing
# view does not hold that condition, so outside shift the outputs are set to
# their constant. The scan inputs reach only scan-mux inputs that scan_en
# leaves unselected outside shift, in the top and in the slices. Their
# paths are not timed for setup there, counted from the ports, so that the
# same exception holds with the slices' views and in flat timing.
if {$sdc_mode ne "shift"} {
  set_case_analysis 0 [get_pins u_slice*/scan_out*]
  set_false_path -setup -from [get_ports scan_in*]
}

# RESETS
# The raw resets are asynchronous and go only to reset synchronizers and the
# TAP's clear, so their assertion is bounded to one period of their clock and
# has no hold.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 1000
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_ring_n] 4000
set_false_path -hold -from [get_ports rst_ring_n]
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 20000
set_false_path -hold -from [get_ports trst_n]

# CROSSINGS BETWEEN CLK_RING AND CLK_CORE
# The top ring node hands accesses over by a four-phase handshake through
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

# CROSSINGS BETWEEN TCK AND CLK_CORE
# The MBIST level from the TAP instruction and the BIST status go through
# synchronizers, and the status is held while the TAP reads it. tck is never
# in phase with clk_core, so these bounds hold in every mode.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core] 1000
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck] 1000
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
