source [file dirname [info script]]/repair.tcl

# TIMING REPAIR ON ROUTED ESTIMATES
# The flow's own repair at this step also buffers every net over the slices
# against crosstalk, which no sign-off limit asks for, and it overflowed the
# spine by thousands of tracks. Only setup and hold are repaired here, hold
# by endpoint class.
global_route -start_incremental

# OUTPUT PORTS
# Where only the inputs got buffers at placement (ENGINE_PORT_BUFFERS_ONLY),
# an output that logic drives gets a BUFx4 beside its pin here, because
# sign-off wants a buffer between every port and logic. The cell that drives
# each output is then kept from the repairs that follow, so that none of
# them takes it out again. With ENGINE_OUTPUT_PORTS_APART an output whose
# net has other loads, or whose buffer is fed from another port's net, gets
# a buffer of its own too. A placement repair can drive one output from a
# buffer on another output's net (m_axi_mem1_rready from m_axi_mem0_rready),
# and the timing view then carries an arc through the other port's wire.
if { [info exists ::env(ENGINE_PORT_BUFFERS_ONLY)] } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    set apart 1
    if { [info exists ::env(ENGINE_OUTPUT_PORTS_APART)] && $driver ne "NULL" } {
      set apart [expr { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1 }]
      foreach iterm [[$driver getInst] getITerms] {
        set input [$iterm getNet]
        if { [$iterm isInputSignal] && $input ne "NULL" && [llength [$input getBTerms]] > 0 } {
          set apart 0
        }
      }
    }
    if { $apart && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      set_dont_touch [get_cells [string map {[ \\[ ] \\]} [[$driver getInst] getName]]]
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    set label port_out_[regsub -all {\W} [$bterm getName] _]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]] \
      -location [list $x $y] -buffer_name $label -net_name $label
    set_dont_touch [get_cells $label*]
    incr added
  }
  utl::info FLW 66 "$added output ports driven by logic given a buffer"
  detailed_placement
}
engine_repair_timing [info exists ::env(ENGINE_GRT_SIZING_ONLY)]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# OVERFLOW LEFT AT THE DIE EDGE
# A later release lets the first global route end with a few edges over
# capacity (ENGINE_GRT_EDGES_ALLOWED), and the detailed router settles them.
# The run stops here if more are left after the repair's incremental route.
if { [info exists ::env(ENGINE_GRT_EDGES_ALLOWED)] } {
  set edges 0
  set path $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
  if { [file exists $path] } {
    set report [open $path]
    set edges [regexp -all {violation type:} [read $report]]
    close $report
  }
  if { $edges > $::env(ENGINE_GRT_EDGES_ALLOWED) } {
    utl::error FLW 63 "$edges gcell edges over capacity after global routing, more than $::env(ENGINE_GRT_EDGES_ALLOWED)"
  }
  utl::info FLW 64 "$edges gcell edges over capacity after global routing, detailed routing settles them"
}
