# The partition's configuration common to both speed grades: its files,
# RAMs, scan-shift budgets, grid feeds, inserted ports and power workload.
# signoff/tl1_bank.toml (1.0 GHz) and signoff/tl1_bank_1100.toml (1.1 GHz)
# include it beside their own limits.

[files]
synth = "build/synth/tl1_bank.v"
def = "build/tl1_bank/final.def"
gds = "build/tl1_bank/final.gds"

[[macro]]
name = "fakeram7_64x256"
lib = { typical = "build/power/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/power/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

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
