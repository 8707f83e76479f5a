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

# OWN TIE CELL FOR EACH CONSTANT OUTPUT
# Placement removes the port buffers, so every constant output of one value
# ends on one tie cell. Seen from the top, those pins are then joined inside
# the slice, which shorts the top's nets on them, so each port gets a tie
# cell of its own beside the first one.
set block [ord::get_db_block]
set split_ties 0
foreach net [$block getNets] {
  set bterms [$net getBTerms]
  if {[llength $bterms] < 2} {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set master [[$driver getInst] getMaster]
  set pin [[$driver getMTerm] getName]
  # The port that gives the net its name stays on it, so that no other
  # port's driver lands on a net of that name.
  set moved {}
  foreach bterm $bterms {
    if {[$bterm getName] ne [$net getName]} {
      lappend moved $bterm
    }
  }
  if {[llength $moved] == [llength $bterms]} {
    set moved [lrange $bterms 1 end]
  }
  foreach bterm $moved {
    set tie [odb::dbInst_create $block $master port_tie_$split_ties]
    $tie setLocation {*}[[$driver getInst] getLocation]
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block port_tie_net_$split_ties]
    $bterm disconnect
    $bterm connect $tie_net
    [$tie findITerm $pin] connect $tie_net
    incr split_ties
  }
}
global_connect
detailed_placement
utl::info FLW 935 "Gave $split_ties constant outputs a tie cell of their own."
