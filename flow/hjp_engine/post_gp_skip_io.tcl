source [file dirname [info script]]/../common/scan.tcl

# FIRST PLACEMENT
# The flow skips this placement, because the pins are fixed from the
# floorplan. The top's chains are stitched on a quick placement of our own.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# STITCHING
# Chains 0 to 3 are the top's, and chains 4 to 15 run through the slices.
stitch_scan_chains -chains 4 -record $::env(RESULTS_DIR)/scan_chains.json
