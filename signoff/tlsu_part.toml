include = "signoff/tlsu_part.limits.toml"
design = "designs/tlsu_part.json"

[files]
synth = "build/tlsu_part/synth/tlsu_part.v"
def = "build/tlsu_part/final/tlsu_part.def"
gds = "build/tlsu_part/final/tlsu_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlsu_part.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tlsu_part.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
