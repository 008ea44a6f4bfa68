source [file dirname [info script]]/check_layout.tcl
read_def $::env(CHECK_DEF)

# tap, fill and decap cells have no logic and no model
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST_OUT)
