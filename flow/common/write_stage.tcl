read_db $::env(STAGE_ODB)

if {[info exists ::env(STAGE_DEF)]} {
  write_def $::env(STAGE_DEF)
}
if {[info exists ::env(STAGE_VERILOG)]} {
  write_verilog $::env(STAGE_VERILOG)
}
if {[info exists ::env(STAGE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_LEF)

  # The top places mirrored copies (MX, MY and R180), which a macro without
  # a SYMMETRY statement does not allow. It goes right after SIZE.
  set file [open $::env(STAGE_LEF)]
  set text [read $file]
  close $file
  if {![regsub {(\n\s*SIZE [^;\n]*;)} $text "\\1\n  SYMMETRY X Y ;" text]} {
    utl::error FLW 960 "The abstract $::env(STAGE_LEF) has no SIZE statement."
  }
  set file [open $::env(STAGE_LEF) w]
  puts -nonewline $file $text
  close $file
}
