source $::env(FLOW_DIR)/common/scan.tcl

# FIRST PLACEMENT
# The flow skips this placement, because the pins are fixed from the
# floorplan. The chains are stitched on a quick placement of our own.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# STITCHING
stitch_scan_chains -chains 3 -record $::env(RESULTS_DIR)/scan_chains.json
