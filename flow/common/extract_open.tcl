# OPEN EXTRACTION OF A ROUTED LAYOUT
# The same extractor and rules as sign-off's, on the DEF that the router
# wrote, so that the repair against the crosstalk bound sees the coupling
# that sign-off reads.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
