if {![info exists period]} { set period 1000 }
if {![info exists lite_period]} { set lite_period [expr {2 * $period}] }
source /opt/signoff/sdc.tcl

# CLOCKS
# lite_clk is divided from the core clock's source outside the block and rises
# with every second clk edge, so the two stay one synchronous pair, timed both ways.
create_clock -name clk -period $period [get_ports clk]
create_clock -name lite_clk -period $lite_period -waveform [list 0 [expr {$lite_period / 2}]] [get_ports lite_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The RAMs have a typical view only, so their own delays get 10%. They sit in
# the partitions, which a top-only session reads as abstracts.
set rams [get_lib_cells -quiet {*/fakeram7_64x256 */fakeregfile_128x64}]
if {[llength $rams]} {
  set_timing_derate -early -cell_delay 0.90 $rams
  set_timing_derate -late -cell_delay 1.10 $rams
}

# PORT ENVIRONMENT
set_load 5 [all_outputs]

# Abstract views are written without drivers, which would count into every arc.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# RESETS
# rst_n is asserted asynchronously and reaches only the clear pins of the core
# reset synchronizer's first two stages, and through the second only the port
# pins: it keeps a bound of one clk period from the port.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# lite_rst_n likewise, bounded by one lite_clk period.
set_max_delay $lite_period -ignore_clock_latency -from [get_ports lite_rst_n]
# Asynchronous resets have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]

set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# QUAD PORTS
set quad_in [get_ports quad_* -filter "direction == input"]
set quad_out [get_ports quad_* -filter "direction == output"]
set_input_delay {*}$core -max 400 $quad_in
set_input_delay {*}$core -min 0 $quad_in
set_output_delay {*}$core -max 400 $quad_out
set_output_delay {*}$core -min 0 $quad_out

# AXI4 READ PORT
set axi_in [get_ports m_axi_* -filter "direction == input"]
set axi_out [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$core -max 550 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 550 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# AXI4-LITE PORT
set lite_in [get_ports s_axil_* -filter "direction == input"]
set lite_out [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$lite -max 900 $lite_in
set_input_delay {*}$lite -min 0 $lite_in
set_output_delay {*}$lite -max 900 $lite_out
set_output_delay {*}$lite -min 0 $lite_out

# LOAD-STORE RETURN BUS
set_input_delay {*}$core -max 500 [get_ports ldst_in*]
set_input_delay {*}$core -min 0 [get_ports ldst_in*]
set_output_delay {*}$core -max 500 [get_ports ldst_out*]
set_output_delay {*}$core -min 0 [get_ports ldst_out*]

# SCAN PORTS
# Chains 0 to 35 shift on clk and chain 36 on lite_clk, each with half its period.
set scan_core_in {scan_en}
set scan_core_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend scan_core_in scan_in[$chain]
  lappend scan_core_out scan_out[$chain]
}
set half [expr {0.5 * $period}]
set_input_delay {*}$core -max $half [get_ports $scan_core_in]
set_input_delay {*}$core -min 0 [get_ports $scan_core_in]
set_output_delay {*}$core -max $half [get_ports $scan_core_out]
set_output_delay {*}$core -min 0 [get_ports $scan_core_out]
set lite_half [expr {0.5 * $lite_period}]
set_input_delay {*}$lite -max $lite_half [get_ports scan_in[36]]
set_input_delay {*}$lite -min 0 [get_ports scan_in[36]]
set_output_delay {*}$lite -max $lite_half [get_ports scan_out[36]]
set_output_delay {*}$lite -min 0 [get_ports scan_out[36]]
