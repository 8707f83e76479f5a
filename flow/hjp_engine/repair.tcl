source [file dirname [info script]]/../common/hold_repair.tcl

# TIMING REPAIR OF THE TOP
# Release 1.0 repairs setup and hold in one pass by endpoint class. With
# ENGINE_SIZING_FIRST set, setup is repaired before that pass, first without
# the repair's buffering step, which otherwise rebuffers most nets on failing
# paths at once. With ENGINE_HOLD_CELLS set, hold repair may also use those
# delay cells, which the platform bars elsewhere: one of them gives the 25 to
# 40 ps that an input port's register needs at the fast corner, where it
# takes two or three of the smallest buffers.
proc engine_repair_timing { } {
  if { [info exists ::env(ENGINE_SIZING_FIRST)] } {
    repair_timing_helper -setup -skip_buffering
    repair_timing_helper -setup
  }
  if { [info exists ::env(ENGINE_HOLD_CELLS)] } {
    set hold_cells [get_lib_cells $::env(ENGINE_HOLD_CELLS)]
    unset_dont_use $hold_cells
  }
  repair_timing_by_class
  if { [info exists ::env(ENGINE_HOLD_CELLS)] } {
    set_dont_use $hold_cells
  }
}
