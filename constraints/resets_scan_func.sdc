# resets and scan pins in functional timing
# chain 7 holds the control-domain flops, so its scan pins are timed on ctl_clk
set core_inputs [get_ports {core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set control_inputs [get_ports {ctl_rst_n scan_in[7]}]
set control_outputs [get_ports {scan_out[7]}]

set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

set outside [at_mean_arrival ctl_clk]
set_input_delay {*}$outside -max 500 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 500 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs
