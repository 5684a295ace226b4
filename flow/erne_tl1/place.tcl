source [file join [file dirname [info script]] setup.tcl]

open_top_stage 03_gpl
read_constraints $flow_sdc
price_top_workload
set_routing_layers -signal $signal_layers -clock $clock_layers
hook erne_tl1_place
estimate_parasitics -placement

# DESIGN RULES
# Each port gets its own buffer, and the long nets of the spine and strips,
# scan_en and the registered resets get their buffer trees.
buffer_ports -inputs -outputs
repair_design
global_connect
detailed_placement

# TIMING
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
global_connect
check_placement -verbose

check_constraints [file join $build_dir reports 04_place.check_setup.rpt]
check_macros 0.001
check_supplies {VDD VSS}

save_stage 04_place
