source [file dirname [info script]]/post_pdn.tcl
source [file dirname [info script]]/merge_region.tcl
