source $::env(FLOW_DIR)/common/scan.tcl

swap_scan_flops scan_en

