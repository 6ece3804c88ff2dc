include = ["signoff/tlsu.limits.toml", "signoff/tlsu_power.toml"]
design = "designs/tlsu.json"
# The constraint audit of the top ran past its 60-minute time-out (run 23), and
# past 180 minutes (patience 3) in the release run, when it had written its
# before-port rows for 3,008 of the top's 5,697 port bits; at that rate the
# whole audit needs some 6 hours (run 25, attempt 5).
patience = 8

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
report = "build/so/part_full/report.json"
lib = { slow = "build/tlsu_part/final/tlsu_part_slow.lib", typical = "build/tlsu_part/final/tlsu_part_typical.lib", fast = "build/tlsu_part/final/tlsu_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched by location after the first global placement"

# clk_core to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_ack"]
to = ["u_apb.u_answer.first_stage"]
reason = "the read answer is a level that stays up until the pclk side drops its request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_data"]
to = ["u_apb.read_data"]
reason = "the read data is held from the answer until the next request and is taken when the synchronized answer rises"

# pclk to clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ctrl_toggle", "u_apb.core_request"]
gated_by = ["u_reset.apb_rst_n"]
reason = "the CTRL toggle and the read request, whose second stages are cleared by the core side's registered reset copy"

[[crossing]]
scheme = "qualified"
from = ["u_apb.ctrl_value"]
to = ["u_apb.ctrl_enable"]
reason = "ENABLE has held still since the toggle flipped and is copied on a change of the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_select"]
to = ["u_apb.core_data"]
reason = "the register select is held until the request falls and is read in the first cycle that the synchronized request is seen"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["u_reset.apb_rst_n"]
to = ["u_apb.u_core_reset.first_stage"]
modes = ["func"]
reason = "the core reset is stretched to 48 clk_core cycles, which span at least four pclk edges, and its synchronizer is not cleared by the APB reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.presetn_delayed"]
to = ["u_apb.u_apb_reset.first_stage"]
gated_by = ["u_reset.apb_rst_n"]
modes = ["func"]
reason = "the APB reset is registered once on the pclk side and lasts at least one pclk period, 11 clk_core cycles"
