include = ["signoff/tl1_bank.limits.toml", "signoff/tl1_bank.feeds.toml"]
design = "designs/tl1_bank.json"

[files]
synth = "build/synth/tl1_bank.v"
def = "build/tl1_bank/final.def"
gds = "build/tl1_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tl1_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl1_bank.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
lib = { typical = "build/power/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/power/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# Partition ports are registered on both sides, so each side gets half the period.
# Functional inputs arrive at least 15 ps after the mean clock arrival in
# both modes, as flat timing shows at FF; scan inputs are taken 10 ps before
# it (release 1.1).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.015, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.015, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The feed points are written by the grid step of the flow.
[[rebuilt]]
committed = "signoff/tl1_bank.feeds.toml"
built = "build/tl1_bank/feeds.toml"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Activity for power: the steady-state window of the sustained run
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

# Goals of release 1.1: the margins of release 1.0 kept while its hold and
# repair buffers are cut.
[[goal]]
figure = "setup_slack_ns"
min = 0.080

[[goal]]
figure = "hold_slack_ns"
min = 0.0071
