if {![info exists period]} { set period 1000 }
source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The RAMs have a typical view only, so their own delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# PORT ENVIRONMENT
set_load 5 [all_outputs]

# Abstract views are written without drivers, which would count into every arc.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# PARTITION PORTS
# Registered on both sides, so each side of the boundary gets half the period.
set budget [expr {0.5 * $period}]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set core [at_mean_arrival clk]
set_input_delay {*}$core -max $budget $inputs

# The functional inputs come from registers of the top, whose clock-to-output
# and wires bring them at least 19.7 ps after the partition's mean clock
# arrival at FF in flat timing of the last release. 15 ps of that is taken
# as their earliest arrival, and the flat timing check holds every copy to it
# in both modes. Scan inputs come from the top's ports through buffers
# alone, and one reached u_bank6 0.4 ps before its mean clock arrival in the
# first flat timing of release 1.1, so they are taken 10 ps early.
source [file join [file dirname [info script]] tl1_bank.ports.tcl]
set functional_inputs {}
foreach port $inputs {
  set name [get_full_name $port]
  if {![string match scan_* $name]} { lappend functional_inputs $name }
}
set_input_delay {*}$core -min $partition_input_min [get_ports $functional_inputs]
set_input_delay {*}$core -min $partition_scan_input_min [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs
