# gatesyn tools/synth_top.tcl TOP OUT_DIR SDC THREADS PARTITION PARTITION_LIB RTL...
# The top level, with the hardened partition kept as a box timed by its view.
lassign $argv top out_dir sdc threads partition partition_lib
set sources [lrange $argv 6 end]
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir lib kit.tcl]
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# Slow corner, LVT first for the units; the RAMs and the partition last.
foreach lib [kit_cell_libs SS] { read_liberty $lib }
foreach lib [kit_macro_libs] { read_liberty $lib }
read_liberty $partition_lib
read_lef $kit_tech_lef
foreach lef [concat [kit_cell_lefs] [kit_macro_lefs]] { read_lef $lef }
set_dont_use $kit_dont_use

# SETTINGS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_layout_estimate -figures {hand_over 0}

# DESIGN
read_rtl -top $top -blackbox $partition {*}$sources
link_design
read_sdc -read_dir /opt/signoff $sdc

set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -stages [file join $out_dir $top.stages]
write_hints [file join $out_dir $top.hints]
write_netlist [file join $out_dir $top.v]

# REPORTS
report_results > [file join $out_dir $top.results.txt]
report_cell_usage > [file join $out_dir $top.cells.txt]
report_estimate -path_count 4 > [file join $out_dir $top.estimate.txt]
report_checks -path_count 20 > [file join $out_dir $top.paths.txt]
write_register_record [file join $out_dir $top.registers.tsv]

# One line for the run log, in the form of the layout stages. Slacks are the
# synthesis estimate before any repair, and hold is not timed here.
set results [open [file join $out_dir $top.results.txt]]
set figures {}
foreach line [split [read $results] \n] {
  if {[regexp {^(cells|area) (\S+)} $line -> name value]} { dict set figures $name $value }
}
close $results
set summary [open [file join $out_dir $top.summary] w]
puts $summary [format "%s %s 00_synth cells=%d area_um2=%.1f wns_ps=%.1f tns_ps=%.1f" \
  [clock format [clock seconds] -format %Y-%m-%dT%H:%M:%S] $top [dict get $figures cells] \
  [dict get $figures area] [worst_slack -max] [total_negative_slack -max]]
close $summary
