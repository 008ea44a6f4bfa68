# every data port against the shift clock
set shift_inputs [get_ports -filter "direction == input" {hit_* vrd_* tex_* axi_* core_rst_n ctl_rst_n scan_en scan_in[*]}]
set shift_outputs [all_outputs]
set outside [at_mean_arrival scan_clk]

set_input_delay {*}$outside -max 3000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 3000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
