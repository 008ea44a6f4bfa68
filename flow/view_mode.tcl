# constraints of one mode as the timer reads them after the tree, with the
# mean register arrivals written out; VIEW_DB, VIEW_LIB_FILES, VIEW_SDC,
# VIEW_MODE and VIEW_DIR come from make
foreach file $::env(VIEW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_DIR)/ahe_$::env(VIEW_MODE).sdc
