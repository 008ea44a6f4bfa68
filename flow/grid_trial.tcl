# a power grid drawn anew on a routed layout, for its drop alone
read_db $::env(GRID_START_DB)
source $::env(FLOW_DIR)/load_setup.tcl

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

source $::env(GRID_PDN)
pdngen
write_def $::env(GRID_DEF)
