# Extracted wires where the stage is routed, else the placement estimate.
# STAGE_EXTRACT names the SPEF to write; STAGE_SPEF one to read as it is.
# The kit has one set of extraction rules, so every corner reads the same
# file.
proc stage_parasitics {} {
  set spef ""
  if {[info exists ::env(STAGE_EXTRACT)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(STAGE_EXTRACT)
    set spef $::env(STAGE_EXTRACT)
  } elseif {[info exists ::env(STAGE_SPEF)]} {
    set spef $::env(STAGE_SPEF)
  }
  if {$spef eq ""} {
    estimate_parasitics -placement
    return
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
