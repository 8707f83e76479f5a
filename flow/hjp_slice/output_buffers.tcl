# OUTPUT PORT BUFFERS
# Each output drives a wire of the top that runs tens of microns, while the
# slice's own constraints give it a load of 4 fF. The placement repair then
# sized 80 output buffers down to HB1xp67 delay cells (23 fF at most), and
# the top put 15,400 repeaters on the slices' buses (top run v18). Every
# buffer that drives an output is set to SLICE_OUTPUT_BUFFER here and kept
# from the repairs that follow.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(SLICE_OUTPUT_BUFFER)]
if { $master eq "NULL" } {
  utl::error FLW 981 "no cell $::env(SLICE_OUTPUT_BUFFER)"
}
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set inst [$driver getInst]
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  $inst swapMaster $master
  $inst setDoNotTouch 1
  incr count
}
utl::info FLW 980 "$count output port buffers set to $::env(SLICE_OUTPUT_BUFFER) and kept"
