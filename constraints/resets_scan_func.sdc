# resets and scan pins in functional timing
# Every chain begins and ends on a core_clk flop, so all scan pins are timed on
# core_clk.
set core_inputs [get_ports {core_rst_n scan_en scan_in[*]}]
set core_outputs [get_ports {scan_out[*]}]
set control_inputs [get_ports {ctl_rst_n}]

set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

set outside [at_mean_arrival ctl_clk]
set_input_delay {*}$outside -max 500 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
