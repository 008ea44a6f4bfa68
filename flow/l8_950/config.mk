# release 1.5: the 950 MHz grade of the 8-lane part, laid out anew on the die
# and signal pins of release 1.4, with its power grid, spare sets, trunk and
# root-leaf step
include $(dir $(lastword $(MAKEFILE_LIST)))../l8/config.mk

export GRADE_DIR = $(FLOW_DIR)/l8_950

# netlist and constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/l8_950/ahe_flow.sdc

# floorplan
export PRE_FLOORPLAN_TCL = $(GRADE_DIR)/outline.tcl
export FOOTPRINT_TCL = $(GRADE_DIR)/frozen_pins.tcl
export IO_CONSTRAINTS =
export PDN_TCL = $(GRADE_DIR)/pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RESPIN_DIR)/scan_stitch.tcl

# clock tree
# The repairs after the tree and the global route aim at the goal's 30 ps,
# since at 1.052 ns the repair at zero left paths between 0 and 30 ps.
export SETUP_SLACK_MARGIN = 30
export FLOW_SDC_FILE = $(PROJECT_DIR)/constraints/l8_950/ahe_flow.sdc
