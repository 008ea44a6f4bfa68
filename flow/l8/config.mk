# release 1.4: the 8-lane derivative on an outline of its own, sized by the
# floorplan from its scan netlist at 1.6:1 and 53%, with the pins, macro and
# column plan of release 1.0 and the power grid, spare sets and trunk of
# release 1.2
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export RESPIN_DIR = $(FLOW_DIR)/respin

# floorplan
export PDN_TCL = $(RESPIN_DIR)/pdn.tcl

# placement
export PRE_DETAIL_PLACE_TCL = $(RESPIN_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(RESPIN_DIR)/place_post.tcl
export SPARE_SETS = 32
export SPARE_REACH = 20

# clock tree
export POST_CTS_TCL = $(FLOW_DIR)/l8/cts_post.tcl
