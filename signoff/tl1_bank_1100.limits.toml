# erne-tl1 bank partition, 1.1 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 46000                    # twice the partition's own estimate of 23,000

[limits]
ir_drop_pct = 0.8                # partition share of 2.4% at workload power (3% at 1.25 times)

[routing]
top_layer = "M5"
top_supply_layer = "M6"

# RAM power scales with the clock: 5 mW and 2 mW per active macro at 1 GHz
[power]
macro_mw.fakeram7_64x256 = 5.5   # per active 64x256 at 1.1 GHz
macro_mw.fakeregfile_128x64 = 2.2 # per active 128x64 at 1.1 GHz

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
