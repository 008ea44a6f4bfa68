# Every pin is placed from release 1.0, so the make flow skips its placement
# without pins. The chains are stitched by location, so that placement is run
# here first.
global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
source $::env(FLOW_DIR)/scan_stitch.tcl
