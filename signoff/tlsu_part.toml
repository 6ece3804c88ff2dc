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

# budgets derived from the top's (TLSU design specification, Partition port budgets)
[[timing.port]]
name = "wr_in_*"
modes = ["func"]
input_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "wr_*"
modes = ["func"]
output_ns = [0.0, 0.629]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the flow's copy of the kit's abstract, with the supply rails clear of the pins
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
lef = "build/tlsu_part/macro/fakeregfile_128x64.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
