# release 1.2: the flow of release 1.0 on its die and pins, with its own power
# grid, texel-port region and spare cells
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export RESPIN_DIR = $(FLOW_DIR)/respin

# floorplan
export PRE_FLOORPLAN_TCL = $(RESPIN_DIR)/outline.tcl
export FOOTPRINT_TCL = $(RESPIN_DIR)/frozen_pins.tcl
export IO_CONSTRAINTS =
export PDN_TCL = $(RESPIN_DIR)/pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RESPIN_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(RESPIN_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(RESPIN_DIR)/place_post.tcl
export SPARE_SETS = 32
export SPARE_REACH = 20

# clock tree
export POST_CTS_TCL = $(RESPIN_DIR)/cts_post.tcl
