source [file join [file dirname [info script]] setup.tcl]

open_stage 03_gpl
read_constraints $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
hook place
estimate_parasitics -placement

# DESIGN RULES
# Every port that switches gets a buffer of its own, as sign-off asks, and
# the high fanout nets (scan_en, the registered reset) get buffer trees.
buffer_ports -inputs -outputs
repair_design
global_connect
detailed_placement

# TIMING
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
global_connect
check_placement -verbose

# CHECKS
check_constraints [file join $build_dir reports 04_place.check_setup.rpt]
check_macros
check_supplies {VDD VSS}

save_stage 04_place
