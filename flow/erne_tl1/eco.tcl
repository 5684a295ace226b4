source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

open_top_corners 06_route
set ::clock_tree_built 1
read_constraints $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
load_extraction_rules $extraction_rules
hook erne_tl1_eco
set reports [file join $build_dir reports]

# TIMING ON EXTRACTED WIRES
# scan_en is held by case analysis in both modes, which hides its buffer tree
# from the slew and load limits that sign-off holds it to, and from hold.
# Through the round the case analysis is lifted, so that its tree is checked
# and repaired for limits and hold. Its setup is left out here, since scan_en
# changes only in shift, at the 10 ns period, where the flat timing check
# times it; hold does not depend on the period. The constraints are read
# again before the checks.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Its hold is repaired as if scan_en could change 30 ps before the mean
# clock arrival, since its tree has microseconds of setup in hand; that keeps
# the +27.3 ps that its ends had at FF in release 1.0, where repair left them
# at +0.1 ps with the port's minimum of 0.
set_input_delay {*}[at_mean_arrival clk] -min -30 [get_ports scan_en]

# Sign-off's extraction put a few slews up to 9% above the flow's (335 ps
# against 308 on one net), so the round holds slews to 90% of the cells'
# 320 ps limit.
set_max_transition 288 [current_design]
extract_wires
set misses {}
foreach corner {slow fast} {
  foreach side {max min} {
    set slack [worst_slack -$side -scene $corner]
    if {$slack < 0} { lappend misses "$corner $side [format %.1f $slack] ps" }
  }
}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
if {[string trim $limits] ne ""} { lappend misses "slew, capacitance or fanout limits" }

# REPAIR ROUND
# Only what the routed database misses is repaired. New cells need room in
# the rows, so the fillers come out first and go back in after.
if {[llength $misses]} {
  puts "ECO: repairing [join $misses {, }]"
  set filler_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} { dict set filler_masters [$master getName] 1 }
  }
  remove_fillers
  repair_routed 2 60 [file join $reports 07_eco.drc.rpt]
  filler_placement [dict keys $filler_masters]
  global_connect
} else {
  puts "ECO: no violation, the routed database passes through unchanged"
}

# CHECKS
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
# What is left goes to the log and on to sign-off, which judges it.
if {[string trim $limits] ne ""} { puts "ECO: limits still broken after the round:\n$limits" }
read_constraints $flow_sdc
check_placement -verbose
check_routes [file join $reports 07_eco.drc.rpt]
set markers [count_markers [file join $reports 07_eco.drc.rpt]]
if {$markers} { error "$markers routing violations, see $reports/07_eco.drc.rpt" }
set faults [wiring_faults]
if {$faults} { error "$faults wiring faults" }
set antennas [check_antennas -report_file [file join $reports 07_eco.antenna.rpt]]
if {$antennas} { error "$antennas antenna violations, see $reports/07_eco.antenna.rpt" }
check_top_constraints [file join $reports 07_eco.check_setup.rpt]
check_macros 0.001
check_supplies {VDD VSS}

save_routed 07_eco
