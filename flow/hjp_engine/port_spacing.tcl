# PORT WIRES OVER THE SLICES ON WIDER SPACING
# A north or south pin's wire runs straight down M7 across its slice, beside
# the next bit's, and 57 to 71% of its load was coupling in release 1.3.
# The pins stand 128 nm apart, two M7 tracks, so each wire can keep a free
# track on either side. ENGINE_PORT_SPACING_LAYERS names the layers.
set block [ord::get_db_block]
create_ndr -name port_spacing -spacing [list $::env(ENGINE_PORT_SPACING_LAYERS) *2]
set ruled 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getNonDefaultRule] ne "NULL" || [$net getSigType] in { POWER GROUND CLOCK } } {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if { [[[lindex [$pin getBoxes] 0] getTechLayer] getName] ne "M7" } {
    continue
  }
  assign_ndr -ndr port_spacing -net [$net getName]
  incr ruled
}
utl::info FLW 976 "Port spacing rule on $::env(ENGINE_PORT_SPACING_LAYERS), $ruled nets of pins on M7."
