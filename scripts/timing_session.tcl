set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow lib kit.tcl]

# SETTINGS
# One level and one corner a session, as in sign-off: the RAMs have a single
# view, which several corners in one session would share. TIMING_LEVEL is
# tl1_bank, erne_tl1 (the partitions as their timing views) or flat (both
# netlists, with the partition's wires read into every copy).
set level $::env(TIMING_LEVEL)
set corner $::env(TIMING_CORNER)
set unannotated_limit_pct 0.1

if {![info exists verdict]} { set verdict TIMING }
proc give_up {message} {
  puts "FAULT $message"
  puts "$::verdict FAILED"
  exit 1
}

if {$corner ni {SS TT FF}} { give_up "TIMING_CORNER is $corner, not SS, TT or FF" }

# A speed grade's periods (ps) reach the functional constraints as the
# variables period and lite_period.
set grade_period [expr {[info exists ::env(TIMING_PERIOD)] ? $::env(TIMING_PERIOD) : ""}]
if {$grade_period ne ""} {
  set period $grade_period
  if {[info exists ::env(TIMING_LITE_PERIOD)] && $::env(TIMING_LITE_PERIOD) ne ""} {
    set lite_period $::env(TIMING_LITE_PERIOD)
  }
}
set partition_libs {}
switch -- $level {
  tl1_bank {
    set design tl1_bank
    set netlists [list $::env(TIMING_BANK_NETLIST)]
    set top_spef $::env(TIMING_BANK_SPEF)
    set bank_spef ""
  }
  erne_tl1 {
    set design erne_tl1
    set netlists [list $::env(TIMING_TOP_NETLIST)]
    set top_spef $::env(TIMING_TOP_SPEF)
    set bank_spef ""
    set partition_libs [list $::env(TIMING_BANK_LIB)]
  }
  flat {
    set design erne_tl1
    set netlists [list $::env(TIMING_BANK_NETLIST) $::env(TIMING_TOP_NETLIST)]
    set top_spef $::env(TIMING_TOP_SPEF)
    set bank_spef $::env(TIMING_BANK_SPEF)
  }
  default { give_up "TIMING_LEVEL is $level, not tl1_bank, erne_tl1 or flat" }
}
set inputs [concat $netlists $top_spef $bank_spef $partition_libs]
set missing [lmap file $inputs { if {[file exists $file]} continue else { set file } }]
if {[llength $missing]} { give_up "missing inputs: [join $missing {, }]" }

# LIBRARIES
foreach lib [concat [kit_cell_libs $corner] [kit_macro_libs] $partition_libs] {
  read_liberty $lib
}

# NETLISTS
foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $design]} {
  give_up "the netlists hold cells that no Liberty file has"
}

# Settings that only the layout tool's timer knows, kept with its hooks.
if {[info exists ::env(FLOW_HOOKS)]} {
  set hook [file join $::env(FLOW_HOOKS) timing.tcl]
  if {[file exists $hook]} { source $hook }
}

# PARASITICS
read_spef $top_spef
set copies {}
if {$level eq "flat"} {
  set copies [get_cells * -filter "ref_name == tl1_bank"]
  if {[llength $copies] != 8} { give_up "the top holds [llength $copies] copies of tl1_bank, not 8" }
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $bank_spef
  }
}

# A SPEF of another netlist leaves whole nets without wires, which would be
# timed as ideal. Tie cells and undriven leftovers may lack them.
proc loaded {name} {
  set object [get_pins -quiet $name]
  if {![llength $object]} { set object [get_ports -quiet $name] }
  if {![llength $object]} { give_up "the annotation report names $name, which the netlist lacks" }
  set net [get_nets -quiet -of_objects $object]
  if {![llength $net]} { return 0 }
  llength [get_pins -quiet -of_objects $net -filter "direction == input"]
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation]
if {[llength $counts] != 4} { give_up "unparsed annotation report: [string range $annotation 0 200]" }
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^Found } $line] || [string trim $line] eq ""} continue
  lappend unannotated [string trim $line]
}
if {[llength $unannotated] != [lindex $counts 1] + [lindex $counts 3]} {
  give_up "the annotation report counts [expr {[lindex $counts 1] + [lindex $counts 3]}] drivers and names [llength $unannotated]"
}
set bare [lmap name $unannotated { if {[loaded $name]} { set name } else continue }]
set drivers [llength [get_pins -hierarchical -quiet * -filter "direction == output"]]
set bare_pct [expr {100.0 * [llength $bare] / max($drivers, 1)}]
if {$bare_pct > $unannotated_limit_pct} {
  give_up [format "%d of %d drivers with loads have no parasitics (%.2f%%)" [llength $bare] $drivers $bare_pct]
}
