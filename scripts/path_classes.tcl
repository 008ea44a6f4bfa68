source [file dirname [info script]]/check_layout.tcl
read_corner_liberty SS
read_def $::env(CHECK_DEF)

# port budgets count from the mean register arrival, so the constraints are
# read again once the clocks are propagated
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
puts "parasitics: [load_parasitics]"
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

proc worst {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    puts "class $label: no path"
    return
  }
  foreach path $paths {
    puts [format "class %-22s %7.1f ps  %s -> %s" $label [expr {[get_property $path slack] * 1.0}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

set ucode [get_cells -hier -filter "ref_name == fakeram_256x64"]
set regfiles [get_cells -hier -filter "ref_name == fakeregfile_64x64"]
set macro_inputs [get_pins -of_objects [concat $ucode $regfiles] -filter "direction == input"]
set gate_enables [get_pins -hier -filter "lib_pin_name == ENA"]
worst root_gate_texel -from [get_ports tex_rsp_valid] -to [get_pins u_root_gate.u_icg/ENA]

worst macro_read -from [concat $ucode $regfiles]
worst macro_input -from [all_registers] -to $macro_inputs
worst ucode_address -to [get_pins -of_objects $ucode -filter "name =~ addr*"]
worst input_traversal -from [get_ports {hit_* vrd_*}]
worst input_texel -from [get_ports {tex_*}]
worst input_reset -from [get_ports {core_rst_n ctl_rst_n}]
worst output_traversal -to [get_ports {hit_* vrd_*}]
worst output_texel -to [get_ports {tex_*}]
worst gate_enable -to $gate_enables
worst multiply -to [get_pins -hier {*partial_low*/D *partial_high*/D *product*/D}]
worst result -to [get_pins -hier *result*/D]
worst core_to_control -from [get_clocks core_clk] -to [get_clocks ctl_clk]
worst control_to_core -from [get_clocks ctl_clk] -to [get_clocks core_clk]
worst axi -from [get_ports axi_*]
worst all -to [all_registers -data_pins]

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 30]
set failing [llength [lsearch -all -inline -not [lmap path $ends { expr {[get_property $path slack] < 0} }] 0]]
puts [format "endpoints: %d under +30 ps, %d failing" [llength $ends] $failing]
report_tns
report_wns
