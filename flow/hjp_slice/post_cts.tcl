source $::env(FLOW_DIR)/common/floorplan_util.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl
source $::env(FLOW_DIR)/common/hold_repair.tcl

# CONSTRAINTS AGAIN
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REGFILE CLOCKS ON THE REGISTER TREE
# A regfile clock pin loads as much as forty flops, so each macro gets a
# driver of its own beside its pins, on the net above the nearest leaf
# buffer. Its size is chosen so that the macro is clocked nearest the mean
# of the flops with a sharp edge.
set block [ord::get_db_block]
set target [mean_clock_arrival clk_core slow]
set by_macro [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin root_name
  dict lappend by_macro $inst_name [list $pin $root_name]
}
dict for {inst_name pins} $by_macro {
  set inst [$block findInst $inst_name]
  set iterms [lmap item $pins {$inst findITerm [lindex $item 0]}]
  set root [$block findNet [lindex $pins 0 1]]
  if {$root eq "NULL"} {
    utl::error FLW 932 "Clock net [lindex $pins 0 1] of $inst_name is gone after the tree."
  }
  set point [iterm_center [lindex $iterms 0]]
  set net [[[[net_driver [nearest_leaf_net $root $point]] getInst] findITerm A] getNet]
  set driver [hang_on_tree $net $iterms $point [lindex $::env(MACRO_CLOCK_BUFFERS) 0] \
    macro_clock_[regsub -all {\W} $inst_name _]]
  set clock_pin [get_pins $inst_name/[lindex $pins 0 0]]
  set arrival [size_to_arrival $driver $clock_pin $::env(MACRO_CLOCK_BUFFERS) $target 45]
  utl::info FLW 933 [format "%s clocked by a %s from %s at %.1f ps (flops %.1f ps)." \
    $inst_name [[$driver getMaster] getName] [$net getName] $arrival $target]
}

# GATES WITH AN ENABLE FROM A PORT
# The gate of the read request register takes its enable from ar_ready,
# whose budget counts from the mean arrival at the port registers, while
# the gate hangs near the root of the tree, some 130 ps earlier. Each gate
# named in SLICE_LATE_GATES gets a buffer of its own in front of its clock
# pin, sized so that the gate is clocked nearest that mean. The registers
# behind it move later by as much, and their outputs keep over 60 ps of
# their budgets.
set late_gates [expr {[info exists ::env(SLICE_LATE_GATES)] ? $::env(SLICE_LATE_GATES) : {}}]
foreach gate_name $late_gates {
  set inst [$block findInst $gate_name]
  if {$inst eq "NULL"} {
    utl::error FLW 936 "No clock gate $gate_name."
  }
  set clock_iterm [$inst findITerm CLK]
  set net [$clock_iterm getNet]
  set point [iterm_center $clock_iterm]
  set clock_pin [get_pins $gate_name/CLK]
  set before [get_property $clock_pin arrival_max_rise]
  set driver [hang_on_tree $net [list $clock_iterm] $point [lindex $::env(LATE_GATE_BUFFERS) 0] \
    late_gate_[regsub -all {\W} $gate_name _]]
  set arrival [size_to_arrival $driver $clock_pin $::env(LATE_GATE_BUFFERS) $target 45]
  utl::info FLW 937 [format "%s clocked by a %s at %.1f ps, from %.1f ps (flops %.1f ps)." \
    $gate_name [[$driver getMaster] getName] $arrival $before $target]
}

# RING TREE DELAYED TO THE CORE TREE
# Scan shift runs both clocks in phase and times hold between them, and the
# core tree behind the root gate is some 300 ps later than the small ring
# tree. A chain of tree buffers at the ring root makes up the difference, so
# the crossings need no hold buffers and the delay tracks the core tree over
# the corners.
balance_clock_root clk_ring clk_core slow $::env(RING_DELAY_BUFFER)
source $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING REPAIR
repair_timing_by_class
detailed_placement
check_placement -verbose
estimate_parasitics -placement
