include = "signoff/ahe.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "ctl_clk"]]

[files]
synth = "build/flow/synth/ahe.v"
def = "build/flow/final/ahe.def"
gds = "build/flow/final/ahe.gds"

[[mode]]
name = "func"
sdc = ["constraints/ahe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ahe_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

[power]
workload = "test=full_load"
