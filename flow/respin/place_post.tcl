# spare sets fixed where detailed placement put them, so that no later
# legalization moves them
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
source $::env(FLOW_DIR)/place_repair.tcl
