kind = "block"
kit = "asap7"
cells = 100000                 # twice the 50,000 cells with scan planned at eight lanes

[timing]

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.052              # 950 MHz grade
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 2.104              # divided upstream, edges aligned with core_clk
uncertainty_ns = [0.010, 0.035]

# scan shift, on the clock pins
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# traversal links, in picoseconds as at 850 MHz, since the neighbours' wires set
# them
[[timing.port]]
name = ["hit_*", "vrd_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# texel links
[[timing.port]]
name = ["tex_req_*", "tex_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# axi4-lite on the control clock
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# clocks, resets and scan pins
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[limits]
ir_drop_pct = 2.4              # 3% per rail at 1.25 times full-load power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.2

# eight lanes, measured directly
[[goal]]
figure = "lanes"
value = "bench_lanes"
min = 8
max = 8

# one hit every 3 cycles at eight lanes
[[goal]]
figure = "cycles_per_hit"
value = "bench_cycles_per_hit"
max = 3.0

# 1.6:1 core at 53% of about 5,050 um2 of cells and 3,745 um2 of macros, with
# the 1.1 um die margin
[[goal]]
figure = "die_area_um2"
max = 17600
