# parasitics of the routed layout by the open extractor, which sign-off uses
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(VIEW_DEF)

# The technology LEF gives the cuts no resistance, so they are taken from the
# kit's RC settings, as sign-off takes them. Without them setup at the slow
# corner read 4 ps better and hold 3 ps worse than sign-off.
set channel [open $platform/setRC.tcl]
foreach {line layer kohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $channel]] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
}
close $channel

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
