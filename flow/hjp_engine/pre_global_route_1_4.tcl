source [file dirname [info script]]/pre_global_route.tcl
source [file dirname [info script]]/../common/clock_rule.tcl
