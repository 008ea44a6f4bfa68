include = "signoff/ahe_l8.limits.toml"
name = "ahe_l8_write_first"
design = "eco/l8_write_first_design.json"
related_clocks = [["core_clk", "ctl_clk"]]

# release 1.0's flow folder for its macro views, release 1.4's build folder for
# its routed layout, and the build folder of release 1.7
[vars]
flow = "build/flow"
l8 = "build/l8"
write_first = "build/write_first/ahe_l8"

# synthesized netlist of the patched 8-lane sources, and the ECO layout
[files]
synth = "$write_first/synth/ahe.v"
def = "$write_first/routed/ahe.def"
gds = "$write_first/routed/ahe.gds"

[[mode]]
name = "func"
sdc = ["constraints/ahe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ahe_shift.sdc"]

# The kit's macro views carry placeholder internal power. These copies, made by
# make macro-views, keep its timing and leave power to macro_mw.
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
lib = { slow = "$flow/macro_views/fakeram_256x64.lib", typical = "$flow/macro_views/fakeram_256x64.lib", fast = "$flow/macro_views/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lib = { slow = "$flow/macro_views/fakeregfile_64x64.lib", typical = "$flow/macro_views/fakeregfile_64x64.lib", fast = "$flow/macro_views/fakeregfile_64x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

# outputs and inputs that the interface fixes
[[allow]]
what = "unread_input"
names = ["axi_wstrb"]
reason = "every register is written whole, so the write strobes are accepted and ignored"

[power]
# Full load is the bench's sustained stream, so power and drop are read over the
# window that the full_load test prints, without its reset, program load and
# drain.
workload = "test=full_load"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# Each bump of the 48 um grid (first at 24, 24 um, VDD where column and row
# add up to an even number) feeds the M9 strap of its net beside the bump line,
# taken at five points over the 16 um pad. On the derivative's die of about
# 165 x 104 um the bumps whose pads lie on the die stand at x = 24, 72 and
# 120 um and y = 24 and 72 um.
sources.VDD = [["M9", 25.3, 16.0], ["M9", 25.3, 20.0], ["M9", 25.3, 24.0], ["M9", 25.3, 28.0], ["M9", 25.3, 32.0],
               ["M9", 121.3, 16.0], ["M9", 121.3, 20.0], ["M9", 121.3, 24.0], ["M9", 121.3, 28.0], ["M9", 121.3, 32.0],
               ["M9", 73.3, 64.0], ["M9", 73.3, 68.0], ["M9", 73.3, 72.0], ["M9", 73.3, 76.0], ["M9", 73.3, 80.0]]
sources.VSS = [["M9", 70.7, 16.0], ["M9", 70.7, 20.0], ["M9", 70.7, 24.0], ["M9", 70.7, 28.0], ["M9", 70.7, 32.0],
               ["M9", 22.7, 64.0], ["M9", 22.7, 68.0], ["M9", 22.7, 72.0], ["M9", 22.7, 76.0], ["M9", 22.7, 80.0],
               ["M9", 118.7, 64.0], ["M9", 118.7, 68.0], ["M9", 118.7, 72.0], ["M9", 118.7, 76.0], ["M9", 118.7, 80.0]]

# Release 1.7 changes metal alone on the routed layout of release 1.4: every cell,
# tap and filler stays, and so do the clock tree and the grid's straps and vias
# above M7.
[frozen]
start = "$l8/final/ahe.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

# goals set from the mapped cone before the first ECO run: no cell added,
# removed, moved or resized, and the cone's 11 nets (4 new, the two held flags
# and their inverted outputs, the two valid inputs and the set's tie net) with
# a fifth more
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 13

# goals set before the first run: setup and hold with the margins of
# release 1.2, and the drop goal of release 1.2 on the new die
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.030

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

[[goal]]
figure = "ir_drop_pct"
max = 2.16
