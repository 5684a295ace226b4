include = "signoff/erne_tl1.limits.toml"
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
lef = "build/tl1_bank/views/tl1_bank.lef"
gds = "build/tl1_bank/final.gds"
lib = { slow = "build/tl1_bank/views/tl1_bank_slow.lib", typical = "build/tl1_bank/views/tl1_bank_typical.lib", fast = "build/tl1_bank/views/tl1_bank_fast.lib" }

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
