source [file dirname [info script]]/scan_outputs.tcl
source [file dirname [info script]]/port_cells.tcl
