# timing view and parasitics of one corner, in a session of its own so that no
# other corner's delays reach the model
# VIEW_DB, VIEW_SDC, VIEW_CORNER, VIEW_LIB_FILES and VIEW_DIR come from make
foreach file $::env(VIEW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_DIR)/ahe_$::env(VIEW_CORNER).spef
read_spef $::env(VIEW_DIR)/ahe_$::env(VIEW_CORNER).spef

write_timing_model -library_name ahe_$::env(VIEW_CORNER) $::env(VIEW_DIR)/ahe_$::env(VIEW_CORNER).lib
