read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# SUPPLY PINS
# The die's bumps land on the M9 straps and its own grid may meet the M8
# straps, so both layers become the VDD and VSS pins.
proc strap_pin {block net_name use dbu} {
  set lines [list "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
  foreach layer {M8 M9} {
    set rects {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        lappend rects [format "        RECT  %g %g %g %g ;" \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
    if {![llength $rects]} {
      utl::error FLW 961 "$net_name has no strap on $layer."
    }
    lappend lines "      LAYER $layer ;" {*}[lsort -unique $rects]
  }
  lappend lines "    END" "  END $net_name"
  return [join $lines "\n"]
}

# OBSTRUCTIONS
# Every routing layer of the engine is closed over the whole die. M8 and M9
# carry only the supply pins, which the die level may connect to.
set die [$block getDieArea]
set outline [format "%g %g %g %g" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set obstruction [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend obstruction "    LAYER $layer ;" "     RECT  $outline ;"
}
lappend obstruction "  END"

set file [open $::env(VIEW_LEF)]
set text [read $file]
close $file
foreach {pattern replacement} [list \
    {\n  PIN VDD\n.*?\n  END VDD} "\n[strap_pin $block VDD POWER $dbu]" \
    {\n  PIN VSS\n.*?\n  END VSS} "\n[strap_pin $block VSS GROUND $dbu]" \
    {\n  OBS\n.*?\n  END} "\n[join $obstruction \n]"] {
  if {[regsub $pattern $text [string map {\\ \\\\ & \\&} $replacement] text] != 1} {
    utl::error FLW 962 "The abstract $::env(VIEW_LEF) has no single match for $pattern."
  }
}
# The die may place mirrored copies.
if {![regsub {(\n\s*SIZE [^;\n]*;)} $text "\\1\n  SYMMETRY X Y ;" text]} {
  utl::error FLW 963 "The abstract $::env(VIEW_LEF) has no SIZE statement."
}
set file [open $::env(VIEW_LEF) w]
puts -nonewline $file $text
close $file
