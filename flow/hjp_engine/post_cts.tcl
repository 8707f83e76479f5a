source $::env(ENGINE_FLOORPLAN_TCL)
source [file dirname [info script]]/slice_insertion.tcl
source [file dirname [info script]]/repair.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS AGAIN
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(ENGINE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_point { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# New buffer on net at point (dbu), driving iterms. Detailed placement
# legalizes it later.
proc add_driver { name cell net iterms point } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign $point x y
  $buffer setLocation [expr { $x - [$master getWidth] / 2 }] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ROOTS BACK AT THE SPINE CENTRE
foreach clock { clk_core clk_ring } {
  set root [$block findInst ${clock}_root_buffer]
  lassign $::engine_root_place($clock) x y
  set box [$root getBBox]
  if { [$box xMin] != $x || [$box yMin] != $y } {
    utl::warn FLW 34 [format "%s root moved to (%.2f, %.2f), set back" $clock \
      [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
    $root setLocation $x $y
  }
  $root setPlacementStatus FIRM
}

# SLICE CLOCK DRIVERS
# The clk_core pins of the four slices lie at equal distance from the root.
# A driver for each row of slices stands beside it. The clk_ring pins lie
# at the far ends of the slices, so each column of slices gets a driver on
# the spine between its two pins.
lassign $::fp(centre) centre_x centre_y
set centre_x [expr { round($centre_x * $dbu) }]
set centre_y [expr { round($centre_y * $dbu) }]
set slices [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] getName] eq "hjp_slice" ? $inst : [continue] }
}]
foreach { clock grouping } { clk_core row clk_ring column } {
  array unset group
  foreach inst $slices {
    set iterm [$inst findITerm $clock]
    lassign [pin_point $iterm] x y
    if { $grouping eq "row" } {
      set key [expr { $y > $centre_y ? "north" : "south" }]
    } else {
      set key [expr { $x < $centre_x ? "west" : "east" }]
    }
    lappend group($key) $iterm
  }
  set root_net [[[$block findInst ${clock}_root_buffer] findITerm Y] getNet]
  foreach key [lsort [array names group]] {
    set x $centre_x
    if { $grouping eq "column" } {
      set x [expr { ([lindex [pin_point [lindex $group($key) 0]] 0] + [lindex [pin_point [lindex $group($key) 1]] 0]) / 2 }]
    }
    add_driver ${clock}_slices_$key BUFx16f_ASAP7_75t_L $root_net $group($key) [list $x $centre_y]
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [string match clk_*_slices_* [$inst getName]] } {
    $inst setPlacementStatus FIRM
  }
}
estimate_parasitics -placement

# BALANCE BY DELAY CHAINS
# Buffers go in one at a time in front of the loads that loads_command names
# for the current gap, until the gap that gap_command measures is within half
# a buffer. An empty list of loads ends the chain.
proc balance { name location gap_command loads_command } {
  set gap [{*}$gap_command]
  set count 0
  set step 0.0
  while { abs($gap) > $step / 2 && $count < 40 } {
    set loads [{*}$loads_command $gap]
    if { [llength $loads] == 0 } {
      break
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -load_pins_on_diff_nets \
      -location $location -buffer_name ${name}_balance -net_name ${name}_balance
    estimate_parasitics -placement
    set previous $gap
    set gap [{*}$gap_command]
    set step [expr { abs($previous - $gap) }]
    incr count
  }
  return $count
}

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# SLICES BALANCED AGAINST THE TOP'S REGISTERS
# A slice's own registers are clocked its insertion delay after its clock pin.
# The side that comes early is delayed behind the root, so that the slices'
# registers and the top's meet at the slow corner.
proc slice_register_gap { clock } {
  set pin [get_pins u_slice0/$clock]
  set slice [expr { [get_property $pin arrival_max_rise] +
    [slice_insertion $::env(ENGINE_SLICE_LIB_SLOW) $clock [get_property $pin slew_max]] }]
  return [expr { [mean_clock_arrival $clock slow] - $slice }]
}

# The slice drivers' inputs when the slices are early, else the other loads
# of the root net.
proc slice_branch_loads { clock gap } {
  set slice_inputs [get_pins ${clock}_slices_*/A]
  if { $gap > 0 } {
    return $slice_inputs
  }
  set names [lmap pin $slice_inputs { get_full_name $pin }]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets ${clock}_root]] {
    if { [get_property $pin direction] eq "input" && [get_full_name $pin] ni $names } {
      lappend loads $pin
    }
  }
  return $loads
}

foreach clock { clk_core clk_ring } {
  set before [slice_register_gap $clock]
  set root_box [[$block findInst ${clock}_root_buffer] getBBox]
  set location [list [expr { [$root_box xMin] / double($dbu) }] [expr { [$root_box yMin] / double($dbu) }]]
  set count [balance $clock $location [list slice_register_gap $clock] [list slice_branch_loads $clock]]
  utl::info FLW 33 [format "%s: top registers %.1f ps after the slices' own, %.1f ps after %d balance buffers" \
    $clock $before [slice_register_gap $clock] $count]
}
detailed_placement
estimate_parasitics -placement

# FILTER MACROS
# A driver for each filter copy between the clock gates of its two macros,
# fed from the clk_core root through a chain that brings the macros' clock
# to the mean arrival of the registers.
set filter_pins {}
foreach entry $::engine_macro_clocks {
  lassign $entry inst_name pin_name net_name kind
  set inst [$block findInst $inst_name]
  if { $kind eq "filter" } {
    lappend filter_pins [list [lindex [pin_point [$inst findITerm $pin_name]] 0] [$inst findITerm $pin_name]]
  }
}
set filter_pins [lmap item [lsort -integer -index 0 $filter_pins] { lindex $item 1 }]
set root_net [[[$block findInst clk_core_root_buffer] findITerm Y] getNet]
foreach copy { a b } pins [list [lrange $filter_pins 0 1] [lrange $filter_pins 2 3]] {
  lassign [pin_point [lindex $pins 0]] x1 y1
  lassign [pin_point [lindex $pins 1]] x2 y2
  add_driver filter_clock_$copy BUFx12f_ASAP7_75t_L $root_net $pins \
    [list [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }]]
}
detailed_placement
foreach copy { a b } {
  [$block findInst filter_clock_$copy] setPlacementStatus FIRM
}
estimate_parasitics -placement

proc filter_gap {} {
  set ram_pins [get_pins $::engine_filter_clock_pins]
  return [expr { [mean_clock_arrival clk_core slow] - [mean_arrival $ram_pins] }]
}

proc filter_branch_loads { gap } {
  if { $gap < 0 } {
    return {}
  }
  return [get_pins filter_clock_*/A]
}

set before [filter_gap]
set box [[$block findInst filter_clock_a] getBBox]
set location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
set count [balance filter $location filter_gap filter_branch_loads]
utl::info FLW 31 [format "filter macros: registers %.1f ps after the macros, %.1f ps after %d balance buffers" \
  $before [filter_gap] $count]
detailed_placement

# GATES WITH AN ENABLE FROM A PORT
# The AR pin registers' gates take their enable from m_axi_mem*_arready and
# hang on a short branch, so the registers behind them are clocked about 60
# ps before the mean arrival that the port budget counts from. Each gate in
# ENGINE_LATE_GATES gets one buffer of ENGINE_LATE_GATE_BUFFER in front of
# its clock pin. One buffer stays within the hold that the same ports leave
# at the fast corner.
if { [info exists ::env(ENGINE_LATE_GATES)] } {
  foreach gate_name $::env(ENGINE_LATE_GATES) {
    set inst [$block findInst $gate_name]
    if { $inst eq "NULL" } {
      utl::error FLW 938 "No clock gate $gate_name."
    }
    set clock_iterm [$inst findITerm CLK]
    set clock_pin [get_pins $gate_name/CLK]
    set before [get_property $clock_pin arrival_max_rise]
    add_driver late_gate_[regsub -all {\W} $gate_name _] $::env(ENGINE_LATE_GATE_BUFFER) [$clock_iterm getNet] \
      [list $clock_iterm] [pin_point $clock_iterm]
    estimate_parasitics -placement
    utl::info FLW 939 [format "%s clocked at %.1f ps, from %.1f ps (registers %.1f ps)." \
      $gate_name [get_property $clock_pin arrival_max_rise] $before [mean_clock_arrival clk_core slow]]
  }
  detailed_placement
}

# CONSTRAINTS AGAINST THE FINISHED TREE
source $::env(ENGINE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
engine_repair_timing
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
