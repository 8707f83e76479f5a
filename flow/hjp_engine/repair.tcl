source [file dirname [info script]]/../common/hold_repair.tcl

# TIMING REPAIR OF THE TOP
# Release 1.0 repairs setup and hold in one pass by endpoint class. With
# ENGINE_SIZING_FIRST set, setup is repaired before that pass, first without
# the repair's buffering step, which otherwise rebuffers most nets on failing
# paths at once. With ENGINE_HOLD_CELLS set, hold repair may also use those
# delay cells, which the platform bars elsewhere: one of them gives the 25 to
# 40 ps that an input port's register needs at the fast corner, where it
# takes two or three of the smallest buffers.
#
# With sizing_only set, the setup repair buffers nothing (hold repair still
# inserts its cells). On
# global routes that pass works to the 30 ps margin on every end, and where
# an input port's path stays short of it whatever is done, it put in 9,422
# buffers and took them back in top run v20, but kept 7,711 for 3 ps in run
# v22 (m_axi_mem0_arready into the AR pin registers).
proc engine_repair_timing { {sizing_only 0} } {
  if { [info exists ::env(ENGINE_SIZING_FIRST)] } {
    repair_timing_helper -setup -skip_buffering
    if { !$sizing_only } {
      repair_timing_helper -setup
    }
  }
  if { [info exists ::env(ENGINE_HOLD_CELLS)] } {
    set hold_cells [get_lib_cells $::env(ENGINE_HOLD_CELLS)]
    unset_dont_use $hold_cells
  }
  if { $sizing_only } {
    repair_timing_by_class -skip_buffering
  } else {
    repair_timing_by_class
  }
  if { [info exists ::env(ENGINE_HOLD_CELLS)] } {
    set_dont_use $hold_cells
  }
}
