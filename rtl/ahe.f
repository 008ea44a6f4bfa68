rtl/ahe_pkg.sv
rtl/ahe_clock_gate.sv
rtl/ahe_ucode_ram.sv
rtl/ahe_ctx_ram.sv
rtl/ahe_stage_ram.sv
rtl/ahe_row_queue.sv
rtl/ahe_lane.sv
rtl/ahe_lane_pair.sv
rtl/ahe_intake.sv
rtl/ahe_sequencer.sv
rtl/ahe_texel_port.sv
rtl/ahe_verdict_port.sv
rtl/ahe_ctl.sv
rtl/ahe.sv
