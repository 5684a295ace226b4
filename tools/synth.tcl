# gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS RTL...
lassign $argv top out_dir sdc threads
set sources [lrange $argv 4 end]
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir lib kit.tcl]
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# Slow corner, LVT first for the units; the RAMs last.
foreach lib [kit_cell_libs SS] { read_liberty $lib }
foreach lib [kit_macro_libs] { read_liberty $lib }
read_lef $kit_tech_lef
foreach lef [concat [kit_cell_lefs] [kit_macro_lefs]] { read_lef $lef }
set_dont_use $kit_dont_use

# SETTINGS
# Registers pair one to one with the RTL and store its own values, so the
# sign-off checks and eqcheck can name them, and every flop can take a scan twin.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_layout_estimate -figures {hand_over 0}

# DESIGN
read_rtl -top $top {*}$sources
link_design
read_sdc -read_dir /opt/signoff $sdc

# The RTL instantiates its clock gates, which stay as written.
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

# RUN RECORD
set cells [get_cells *]
set names [lmap cell $cells { get_property $cell ref_name }]
set slvt [llength [lsearch -all $names *_SL]]
set record [format "%s %s synth cells=%d registers=%d slvt_pct=%.1f" \
  [clock format [clock seconds] -format %Y-%m-%dT%H:%M:%S] $top [llength $cells] \
  [llength [lsearch -all -not [lmap cell [all_registers -cells] { get_property $cell is_macro }] 1]] \
  [expr {100.0 * $slvt / [llength $cells]}]]
set log [open [file join $out_dir .. runs.log] a]
puts $log $record
close $log
puts $record
