sta::set_thread_count $::env(CROSSTALK_THREADS)

# LIBRARIES AND NETLISTS
foreach lib $::env(CROSSTALK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CROSSTALK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CROSSTALK_TOP)

# PARASITICS
# Every coupling capacitance is grounded on both of its nets and scaled by
# the factor: 2 takes each neighbour as switching against the net, 0 as
# switching with it, and 1 is sign-off's own reading. The factor is either
# written into the SPEF already, and read with 1, or applied here. In flat
# timing each copy of the block reads the same SPEF under its own path.
set factor $::env(CROSSTALK_FACTOR)
set read_factor $::env(CROSSTALK_READ_FACTOR)
read_spef -coupling_reduction_factor $read_factor $::env(CROSSTALK_SPEF)
foreach instance $::env(CROSSTALK_BLOCK_INSTANCES) {
  read_spef -path $instance -coupling_reduction_factor $read_factor $::env(CROSSTALK_BLOCK_SPEF)
}

# CONSTRAINTS
# Flat timing counts the port budgets from the engine's own reference
# registers of this corner. A level alone counts them from its mean clock
# arrival, as its sign-off does.
set ::clock_tree_built 1
if {$::env(CROSSTALK_REFERENCE) ne ""} {
  set ::budget_reference {}
  foreach {clock pin} $::env(CROSSTALK_REFERENCE) {
    dict set ::budget_reference $clock $pin
  }
}
read_sdc $::env(CROSSTALK_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# RESULTS
# The lines after each CROSSTALK marker up to the paths are read by the
# summary. Slack and TNS come first, so that the warnings of delay
# calculation land in the setup section.
puts "CROSSTALK run $::env(CROSSTALK_TOP) mode $::env(SIGNOFF_MODE) factor $factor read with $read_factor\
  from $::env(CROSSTALK_SPEF)"
puts "CROSSTALK units"
report_units
puts "CROSSTALK annotation"
report_parasitic_annotation
foreach {side section} {max setup min hold} {
  puts "CROSSTALK $section"
  report_worst_slack -$side -digits 2
  report_tns -$side -digits 2
  set failing($side) [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  puts "failing endpoints $side [llength $failing($side)]"
}

# HOLD BY CLASS
# Scan links are the SI pins of the scan flops and the scan outputs. At the
# top alone the slices' scan inputs count too, since their views check them
# in place of the first SI pin behind them. Every other endpoint is in the
# other class.
proc scan_link {name} {
  regexp {(^|/)SI$|^scan_out(\[\d+\])?$|/scan_in(\[\d+\])?$} $name
}

foreach class {scan other} {
  set class_failing($class) 0
  set class_tns($class) 0.0
  set class_timed($class) 0
}
foreach end $failing(min) {
  set class [expr {[scan_link [get_full_name [get_property $end endpoint]]] ? "scan" : "other"}]
  incr class_failing($class)
  set class_tns($class) [expr {$class_tns($class) + [get_property $end slack]}]
}

# Endpoints without a hold check read INF.
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if {$slack eq "INF" || $slack > 1e20} {
    continue
  }
  set class [expr {[scan_link [get_full_name $pin]] ? "scan" : "other"}]
  incr class_timed($class)
  if {![info exists class_worst($class)] || $slack < [lindex $class_worst($class) 0]} {
    set class_worst($class) [list $slack $pin]
  }
}

puts "CROSSTALK classes"
foreach class {scan other} {
  if {![info exists class_worst($class)]} {
    puts "class $class none timed"
    continue
  }
  set pin [lindex $class_worst($class) 1]
  set path [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  puts [format "class %s worst %.2f tns %.2f failing %d timed %d from %s to %s" $class \
          [lindex $class_worst($class) 0] $class_tns($class) $class_failing($class) $class_timed($class) \
          [get_full_name [get_property $path startpoint]] [get_full_name $pin]]
}

# WORST ENDPOINTS
# The engine sorts by slack within each path group only, so the groups'
# lists are merged and sorted here.
proc pin_or_port {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return $port
  }
  return [get_pins $name]
}

puts "CROSSTALK endpoints"
foreach side {max min} {
  set ends {}
  foreach end [find_timing_paths -path_delay $side -group_path_count $::env(CROSSTALK_ENDPOINTS) \
                 -endpoint_path_count 1] {
    lappend ends [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
                    [get_full_name [get_property $end endpoint]]]
  }
  set worst($side) [lrange [lsort -real -index 0 $ends] 0 [expr {$::env(CROSSTALK_ENDPOINTS) - 1}]]
  foreach end $worst($side) {
    puts [format "%s %.2f %s %s" $side {*}$end]
  }
}

# PROBE NETS
# The load on the net at one port or block pin, at each factor, shows that
# the reader applied the factor.
puts "CROSSTALK probe"
set probes {}
foreach name $::env(CROSSTALK_PROBES) {
  set pin [pin_or_port $name]
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets $name]
  } else {
    set net [get_nets -of_objects $pin]
  }
  puts "probe $name [get_full_name $net]"
  report_net -digits 4 [get_full_name $net]
  lappend probes $pin
}
puts "CROSSTALK paths"
foreach pin $probes {
  report_checks -path_delay max -through $pin -fields {net capacitance slew} -digits 2
}

# WORST PATHS
# The worst path of each class that ends in the top and in each block copy,
# and the worst hold path of each class of endpoint.
foreach side {max min} {
  set reported {}
  foreach end $worst($side) {
    set region [lindex [split [lindex $end 2] /] 0]
    if {$region ni $::env(CROSSTALK_BLOCK_INSTANCES)} {
      set region top
    }
    if {$region in $reported} {
      continue
    }
    lappend reported $region
    report_checks -path_delay $side -to [pin_or_port [lindex $end 2]] -format full_clock_expanded \
      -fields {net capacitance slew fanout} -digits 2
  }
}
foreach class {scan other} {
  if {[info exists class_worst($class)]} {
    report_checks -path_delay min -to [lindex $class_worst($class) 1] -format full_clock_expanded \
      -fields {net capacitance slew fanout} -digits 2
  }
}
report_checks -path_delay max -group_path_count 2 -fields {net capacitance slew fanout} -digits 2
report_checks -path_delay min -group_path_count 2 -fields {net capacitance slew fanout} -digits 2

# TRACED PATHS
# A run by hand can name endpoints, or pairs of startpoint and endpoint, in
# CROSSTALK_TRACE, so that the same path can be compared stage by stage
# between two factors.
if {[info exists ::env(CROSSTALK_TRACE)]} {
  foreach trace $::env(CROSSTALK_TRACE) {
    set from {}
    if {[llength $trace] == 2} {
      set start [lindex $trace 0]
      set cell [get_cells -quiet $start]
      set from [list -from [expr {$cell ne "" ? $cell : [pin_or_port $start]}]]
    }
    foreach side {max min} {
      report_checks -path_delay $side {*}$from -to [pin_or_port [lindex $trace end]] \
        -format full_clock_expanded -fields {net capacitance slew fanout} -digits 2
    }
  }
}
puts "CROSSTALK end"
exit
