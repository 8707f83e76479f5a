# LONG NETS ON THE UPPER LAYERS
# Signal nets whose pins span ENGINE_LONG_NET_UM or more are given the layers
# of ENGINE_LONG_NET_LAYERS, so that the router keeps them there and the
# estimates price them at those layers' resistance, not at the platform's
# average, which is set by M2 and M3.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr { round($::env(ENGINE_LONG_NET_UM) * $dbu) }]
set long {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  set box [$net getTermBBox]
  if { [$box dx] + [$box dy] >= $limit } {
    lappend long [string map {[ \\[ ] \\]} [$net getName]]
  }
}
if { [llength $long] > 0 } {
  source $::env(ENGINE_LONG_NET_TCL)
}
utl::info FLW 61 [format "%d nets of %s um or more kept on %s" [llength $long] \
  $::env(ENGINE_LONG_NET_UM) $::env(ENGINE_LONG_NET_LAYERS)]
