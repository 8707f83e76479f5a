read_db $::env(STAGE_ODB)

if {[info exists ::env(STAGE_DEF)]} {
  write_def $::env(STAGE_DEF)
}
if {[info exists ::env(STAGE_VERILOG)]} {
  write_verilog $::env(STAGE_VERILOG)
}
if {[info exists ::env(STAGE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_LEF)
}
