source $::env(ENGINE_FLOORPLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS OFF THE TREE
# The tree builder gives macros and blocks a branch of their own, which clocks
# the filter macros well ahead of the registers that feed them. The clock
# pins of the slices come off here, and so do the filter macros' clocks: each
# macro sits behind its own clock gate, whose clock input comes off instead,
# so the macro stays gated. The post-CTS hook hangs the filter gates on the
# register tree and gives the slices drivers of their own at the spine centre.
set ::engine_macro_clocks {}
set ::engine_filter_clock_pins {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { set pins { clk } }
    hjp_slice { set pins { clk_core clk_ring } }
    default { continue }
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      utl::error FLW 20 "[$inst getName]/$pin has no clock net"
    }
    if { $pin eq "clk" } {
      lappend ::engine_filter_clock_pins [$inst getName]/$pin
      set gate ""
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]] } {
          set gate [$other getInst]
        }
      }
      if { $gate eq "" } {
        utl::error FLW 23 "[$inst getName]/$pin is not driven by a clock gate"
      }
      # The filter macro's clock pin is a heavy load, and the synthesized
      # gate gave it 0.48 ns of slew at the slow corner.
      $gate swapMaster [[ord::get_db] findMaster $::env(FILTER_CLOCK_GATE)]
      set iterm [$gate findITerm CLK]
      set net [$iterm getNet]
      lappend ::engine_macro_clocks [list [$gate getName] CLK [$net getName] filter]
    } else {
      lappend ::engine_macro_clocks [list [$inst getName] $pin [$net getName] slice]
    }
    $iterm disconnect
  }
}
utl::info FLW 21 "[llength $::engine_macro_clocks] macro clock pins taken off the tree"

# CLOCK ROOTS AT THE SPINE CENTRE
# The ports of clk_core and clk_ring sit on the north and south edges at the
# centre channel. A root buffer for each at the spine centre drives the tree
# and, after it, the slices' drivers, which then lie at equal distance from
# the four slice clock pins.
lassign $::fp(centre) centre_x centre_y
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach clock { clk_core clk_ring } {
  set port_net [[$block findBTerm $clock] getNet]
  set root [odb::dbInst_create $block $root_master ${clock}_root_buffer]
  set root_net [odb::dbNet_create $block ${clock}_root]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm connect $root_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  $root setLocation [expr { round($centre_x * $dbu) - [$root_master getWidth] / 2 }] \
    [expr { round($centre_y * $dbu) }]
  $root setPlacementStatus PLACED
}
detailed_placement

# The tree builder moves buffers that it finds on a clock, so the roots are
# fixed where they were legalized.
foreach clock { clk_core clk_ring } {
  set root [$block findInst ${clock}_root_buffer]
  $root setPlacementStatus FIRM
  set_dont_touch ${clock}_root_buffer
  set box [$root getBBox]
  set ::engine_root_place($clock) [list [$box xMin] [$box yMin]]
  utl::info FLW 22 [format "%s root at (%.2f, %.2f)" $clock \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
}
