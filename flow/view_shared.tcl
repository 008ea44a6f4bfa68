# abstract and netlist; VIEW_DB, VIEW_LIB_FILES and VIEW_DIR come from make
foreach file $::env(VIEW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(VIEW_DB)

write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/ahe.lef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEW_DIR)/ahe.v

