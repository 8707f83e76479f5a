source [file dirname [info script]]/post_route.tcl
source [file dirname [info script]]/../common/bound_repair.tcl
source [file dirname [info script]]/slice_pin_slew.tcl
source [file dirname [info script]]/bound_hold_cells.tcl
