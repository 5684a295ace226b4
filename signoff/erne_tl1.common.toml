# The top's configuration common to both speed grades: files, RAMs, port
# environment, bump feeds, inserted scan ports, listed exceptions, the extra
# bench with its fault and the power workload. signoff/erne_tl1.toml
# (1.0 GHz) and signoff/erne_tl1_1100.toml (1.1 GHz) include it.
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/synth/erne_tl1.v"
def = "build/erne_tl1/final.def"
gds = "build/erne_tl1/final.gds"

[[macro]]
name = "fakeram7_64x256"
lib = { typical = "build/power/fakeram7_64x256.lib" }
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/power/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# Ports the specification gives no budget in shift: every port, whose SDC
# keeps the functional budgets (the tightest of them 0.4 ns) at the 10 ns
# shift period. Each grade's configuration gives the functional entry.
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

# Fixed fields of every read: one 64-byte line as a two-beat INCR burst of
# 32 bytes, line-aligned, normal non-cacheable bufferable, unprivileged secure
# data access (Interface, AXI4 read port).
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arcache", "m_axi_arprot"]
reason = "AR fields fixed by the line size and the read attributes: araddr[5:0] = 0, arlen = 1, arsize = 5, arburst = INCR, arcache = 4'b0011, arprot = 0"

# The register block decodes word addresses, ignores the protection bits and
# the strobes of bytes 1 to 3, and its writable fields lie in bits 1 and 0 of
# CONTROL (Interface, AXI4-Lite registers).
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]", "s_axil_wdata[2]", "s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "byte-address bits, protection bits, the strobes of bytes 1 to 3 and write data above the writable fields are ignored by the register block"

# Each raw reset reaches only the clears of its synchronizer's first two
# stages. The crossing check stops at a clear pin, so make check-reset-reach
# follows each raw reset on through the two stages.
[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
to = ["u_core_reset.meta_n", "u_core_reset.sync_n", "u_lite_reset.meta_n", "u_lite_reset.sync_n"]
modes = ["func"]
reason = "the raw reset clears the first two stages of its synchronizer asynchronously, and the third stage asserts and releases every other register's reset on a clock edge"

# The main bench times no B response, so a bench of its own times the
# invalidate's from an idle block (Interface, AXI4-Lite registers). The fault
# below is a core that drops its acknowledge after one cycle.
[[extra_bench]]
top = "tl1_invalidate_tb"
files = ["tb/tl1_tb_pkg.sv", "tb/tl1_lite_master.sv", "tests/tl1_invalidate_tb.sv"]
plusargs = ["+test=idle"]

[[fault]]
name = "invalidate_ack_pulse"
patch = "tests/cases/invalidate_ack_pulse.patch"
command = "make bench-extra"
says = "BENCH FAIL"

# Activity for power: the steady-state window of the sustained run
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
