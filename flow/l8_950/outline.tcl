# die and core of release 1.4
# The floorplan takes them in place of the utilization, which stays in the
# settings as the target that the floorplan check holds.
source $::env(FLOW_DIR)/l8_950/frozen_outline.tcl
unset ::env(CORE_UTILIZATION)
