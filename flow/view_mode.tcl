# constraints of one mode at one corner as the open timer resolves them on the
# routed layout, in a session with that corner alone, as sign-off times each
# corner; each port budget then counts from the register nearest the mean
# clock arrival at that corner, and the written file sources nothing
set platform $::env(PLATFORM_DIR)
foreach file $::env(VIEW_LIB_FILES) {
  read_liberty $file
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(VIEW_OUT)
