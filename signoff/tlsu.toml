include = ["signoff/tlsu.limits.toml", "signoff/tlsu_power.toml"]
design = "designs/tlsu.json"

[files]
synth = "build/tlsu/synth/tlsu.v"
def = "build/tlsu/final/tlsu.def"
gds = "build/tlsu/final/tlsu.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlsu.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tlsu.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "tlsu_part"
lef = "build/tlsu_part/final/tlsu_part.lef"
gds = "build/tlsu_part/final/tlsu_part.gds"
lib = { slow = "build/tlsu_part/final/tlsu_part_slow.lib", typical = "build/tlsu_part/final/tlsu_part_typical.lib", fast = "build/tlsu_part/final/tlsu_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched by location after the first global placement"
