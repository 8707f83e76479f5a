source $::env(FLOW_DIR)/common/floorplan_util.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl

# REGFILE CLOCKS OFF THE TREE
# The tree builder gives macros a branch of their own, which clocked them
# well ahead of the flops that feed them and cost hold buffers on every
# input. Their clock pins are taken off here and hung on the register tree
# once it stands. A pin that has a clock gate of its own already sits behind
# the gate's branch, and stays on it.
set ::macro_clock_pins {}
set gated_pins 0
foreach inst [find_block_instances] {
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 930 "Macro [$inst getName] has no clock on $pin."
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      incr gated_pins
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 934 "Left $gated_pins macro clock pins behind their own clock gates."
utl::info FLW 931 "Took [llength $::macro_clock_pins] macro clock pins off the tree."
