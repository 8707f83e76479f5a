# CLOCK NETS ON WIDER SPACING
# The tree builder gives a spacing rule to its upper levels only, and the
# nets at the registers, most of the clock wire, keep the minimum spacing.
# Every clock net gets one rule here, before global routing, so that no
# signal runs at the next track beside a clock on the layers that carry the
# tree. The lower layers, which only reach the register pins, keep their own
# spacing, so that the rule takes no tracks where the cells' pins are dense.
set spacing $::env(CLOCK_RULE_SPACING)
create_ndr -name clock_spacing -spacing [list $::env(CLOCK_RULE_LAYERS) *$spacing]
assign_ndr -ndr clock_spacing -all_clocks

set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr ruled
  }
}
utl::info FLW 960 "Clock spacing rule of $spacing pitches on $::env(CLOCK_RULE_LAYERS), $ruled nets."
