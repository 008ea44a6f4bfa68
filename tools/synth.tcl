# gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC
# libraries come in SYNTH_LIB_FILES, standard cells first and the memory macros last
lassign $argv out_dir file_list sdc_file
file mkdir $out_dir

set_thread_count 8

# libraries
read_liberty {*}$::env(SYNTH_LIB_FILES)

# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops go in after synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG*}

# sources, one path a line, package first
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $line
}
close $list_file
read_rtl -top ahe {*}$sources

# register names must match the source for the rtl and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay apart so that cells can be counted per unit
set_keep_hierarchy ahe_intake ahe_sequencer ahe_lane_pair ahe_texel_port ahe_verdict_port ahe_ctl

# a grade's constraints stand in a folder of their own and read the shared ones
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $sdc_file

synthesize -effort high -stages $out_dir/stages

# reports
report_cell_usage > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
report_checks -unconstrained -path_count 1 >> $out_dir/synth_timing.rpt
report_design_area > $out_dir/synth_area.rpt
write_netlist -flat -paths $out_dir/ahe.v
