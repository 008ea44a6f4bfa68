# timing view of one corner, in a session of its own so that no other corner's
# delays reach the model
foreach file $::env(VIEW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ahe_$::env(VIEW_CORNER) $::env(VIEW_OUT)
