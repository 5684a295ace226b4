include = ["signoff/erne_tl1.limits.toml", "signoff/erne_tl1.bumps.toml"]
design = "design.json"
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/synth/erne_tl1.v"
def = "build/erne_tl1/final.def"
gds = "build/erne_tl1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/erne_tl1.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erne_tl1.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
lib = { typical = "build/power/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/power/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "tl1_bank"
lef = "build/tl1_bank/views_07_eco/tl1_bank.lef"
gds = "build/tl1_bank/final.gds"
lib = { slow = "build/tl1_bank/views_07_eco/tl1_bank_slow.lib", typical = "build/tl1_bank/views_07_eco/tl1_bank_typical.lib", fast = "build/tl1_bank/views_07_eco/tl1_bank_fast.lib" }

# Ports the specification gives no budget: scan, clocks and resets in func,
# and every port in shift, whose SDC keeps the functional budgets (the
# tightest of them 0.4 ns) at the 10 ns shift period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The bump feed points are written by the top's grid step.
[[rebuilt]]
committed = "signoff/erne_tl1.bumps.toml"
built = "build/erne_tl1/power_sources.toml"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Each raw reset reaches only its own two-stage synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release synchronized in tl1_reset_sync"

# Activity for power: the steady-state window of the sustained run
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
