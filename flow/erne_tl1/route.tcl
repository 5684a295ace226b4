source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

open_top_corners 05_cts
set ::clock_tree_built 1
read_constraints $flow_sdc
price_top_workload
set_routing_layers -signal $signal_layers -clock $clock_layers
load_extraction_rules $extraction_rules
hook erne_tl1_route
set reports [file join $build_dir reports]

# GLOBAL ROUTE
# Over the partitions the top has M7 alone, north-south, so every east-west
# wire stays in the spine and the strips. Each global route prints its
# congestion table (-verbose), from which the make step reads the overflow.
# A tenth of M7 is held back: where crossings of a partition crowd together,
# the global router filled M7 to its last track, and detailed routing then
# left shorts of two nets along a track for the partition's whole height.
set_global_routing_layer_adjustment M7 0.1
global_route -verbose -congestion_report_file [file join $reports 06_route.congestion.rpt]

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_clock_figures 06_route.global

# Slew and load keep a fifth and a tenth of their limits in hand for the
# extraction to come, whose slews came out up to 9% above those of the global
# routes. scan_en is held by case analysis in both modes, and repair leaves
# the nets of a constant alone, but sign-off holds its buffer tree to the slew
# limit too (branches came out at 350 ps against 320). The repair runs with
# the case analysis lifted, and the constraints are read again after.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
read_constraints $flow_sdc
estimate_parasitics -global_routing
# Setup is repaired to 60 ps on global routes, above the last release's
# margin at sign-off.
repair_timing -setup -setup_margin 60
# Hold gets 8 ps in hand: sign-off takes another register near the mean
# clock arrival as the reference of the port budgets, and read the input
# ports' hold up to 5 ps worse than the flow in release 1.1's first runs.
repair_missed_hold 8 60
detailed_placement
global_connect
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -verbose
estimate_parasitics -global_routing
puts "global route: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# DETAILED ROUTE
# Signals stay on M1 to M7; M8 and M9 carry the power meshes alone.
detailed_route -top_routing_layer [lindex [split $signal_layers -] end] \
  -output_drc [file join $reports 06_route.drc.rpt]

# The router can leave a net's wire closed on itself in a ring, which the
# wiring check counts as a fault; the rings are opened here.
set left [mend_routes]
if {$left} { error "$left routing markers left after the route" }

# ASAP7 has no antenna rules; the check runs all the same, so that a kit with
# them stops here.
set antennas [check_antennas -report_file [file join $reports 06_route.antenna.rpt]]
if {$antennas} { error "$antennas antenna violations, see $reports/06_route.antenna.rpt" }

# FILLERS
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# CHECKS
check_routes [file join $reports 06_route.drc.rpt]
set markers [count_markers [file join $reports 06_route.drc.rpt]]
if {$markers} { error "$markers routing violations, see $reports/06_route.drc.rpt" }
set faults [wiring_faults]
if {$faults} { error "$faults wiring faults" }
check_top_constraints [file join $reports 06_route.check_setup.rpt]
check_macros 0.001
check_supplies {VDD VSS}

save_routed 06_route
