set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow lib kit.tcl]

# SETTINGS
# One level a session, at TT, on the final netlist with sign-off's typical
# parasitics and the activity that sign-off counted over the workload window.
# POWER_PARTITION_LIB is the partition's typical view, for the top only.
set design $::env(POWER_DESIGN)
set netlist $::env(POWER_NETLIST)
set spef $::env(POWER_SPEF)
set sdc $::env(POWER_SDC)
set activity $::env(POWER_ACTIVITY)
set ram_libs $::env(POWER_RAM_LIBS)
set partition_lib [expr {[info exists ::env(POWER_PARTITION_LIB)] ? $::env(POWER_PARTITION_LIB) : ""}]
set out $::env(POWER_OUT)
set annotated_min_pct 95.0

proc give_up {message} {
  puts "FAULT $message"
  puts "POWER FAILED"
  exit 1
}

set inputs [concat [list $netlist $spef $sdc $activity] $ram_libs]
if {$partition_lib ne ""} { lappend inputs $partition_lib }
set missing [lmap file $inputs { if {[file exists $file]} continue else { set file } }]
if {[llength $missing]} { give_up "missing inputs: [join $missing {, }]" }

# LIBRARIES
# The RAM views carry no internal power or leakage, because the RAMs count
# with the specification's figure per active RAM, added outside the timer.
foreach lib [concat [kit_cell_libs TT] $ram_libs] {
  read_liberty $lib
}
if {$partition_lib ne ""} {
  read_liberty $partition_lib
}

# NETLIST AND PARASITICS
read_verilog $netlist
if {![link_design -no_black_boxes $design]} {
  give_up "$netlist holds cells that no Liberty file has"
}
read_spef $spef

# CONSTRAINTS
# The mode's clocks define the clock network that the timer's clock group is
# made of, and the clock pins switch at their clock's rate, so a speed
# grade's periods (ps) reach the constraints as the variables period and
# lite_period. The trees are built, so the clocks are propagated.
set grade_period [expr {[info exists ::env(POWER_PERIOD)] ? $::env(POWER_PERIOD) : ""}]
if {$grade_period ne ""} {
  set period $grade_period
  set lite_period $::env(POWER_LITE_PERIOD)
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$grade_period ne ""} {
  set clock_period [get_property [get_clocks clk] period]
  if {abs($clock_period - $grade_period) > 0.01} {
    give_up "$sdc sets clk to $clock_period ps, not to the grade's $grade_period ps"
  }
}
puts "CLOCKS [join [lmap clock [all_clocks] { format "%s %g ps" [get_name $clock] [get_property $clock period] }] {, }]"

# ACTIVITY
# Sign-off's activity file names each pin and port with its transitions per
# second and duty. The pins are gathered by value and set in one command per
# value, in the timer's own time unit.
namespace eval ::so {}
proc ::sta::set_power_pin_activity {pin density duty} {
  lappend ::pin_activity([list $density $duty]) $pin
}
proc ::sta::set_power_input_port_activity {port density duty} {
  lappend ::port_activity([list $density $duty]) $port
}
source $activity
if {![array exists ::pin_activity]} { give_up "$activity sets the activity of no pin" }
set time_unit [sta::unit_scale time]
foreach key [array names ::pin_activity] {
  lassign $key density duty
  set_power_activity -pins $::pin_activity($key) -density [expr {$density * $time_unit}] -duty $duty
}
foreach key [array names ::port_activity] {
  lassign $key density duty
  set_power_activity -input_ports $::port_activity($key) -density [expr {$density * $time_unit}] -duty $duty
}

# ANNOTATION
# Every leaf pin with a signal should carry the run's own activity. Pins of
# the clock network whose activity the timer takes from the clock are counted
# apart, as the clock sets them.
set pins 0
set annotated 0
set from_clock 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} continue
  if {[llength [get_nets -quiet -of_objects $pin]] == 0} continue
  if {[get_property $pin direction] in {power ground internal}} continue
  incr pins
  set origin [lindex [get_property $pin activity] 2]
  if {$origin eq "user"} { incr annotated }
  if {$origin eq "clock"} { incr from_clock }
}
set annotated_pct [expr {100.0 * $annotated / max($pins, 1)}]
puts [format "ANNOTATED %d of %d pins (%.2f%%), %d clock pins at the clock's own activity" \
  $annotated $pins $annotated_pct $from_clock]
if {$annotated_pct < $annotated_min_pct} {
  give_up [format "only %.2f%% of the pins have the run's activity, at least %.0f%% are needed" \
    $annotated_pct $annotated_min_pct]
}

# POWER BY GROUP
# design_power gives internal, switching, leakage and total watts for the
# whole design and then for each group in the order of report_power.
report_power -digits 6
set groups {total sequential combinational clock macro pad}
set values [sta::design_power [sta::cmd_scene]]
if {[llength $values] != 4 * [llength $groups]} {
  give_up "the timer gives [llength $values] power values, not [expr {4 * [llength $groups]}]"
}
set table [open $out w]
puts $table "group,internal_w,switching_w,leakage_w,total_w"
foreach group $groups {
  set row [lrange $values 0 3]
  set values [lrange $values 4 end]
  puts $table [join [concat $group $row] ,]
  puts [format "GROUP %-13s %.6e W" $group [lindex $row 3]]
}

# RAMS AND PARTITIONS
# Instances of each macro, which the specification's per-RAM figures and the
# partition's own total are counted with.
foreach cell [concat $kit_macros [expr {$partition_lib ne "" ? "tl1_bank" : ""}]] {
  set count [llength [get_cells -hierarchical -quiet -filter "ref_name == $cell" *]]
  puts $table "count_$cell,,,,$count"
  puts "MACRO $cell $count"
}

# PARTITION OUTPUTS
# The top's nets that the partitions drive are charged by the partitions'
# output drivers, and the timer puts that switching into the macro group.
# Sign-off's power table gives the partitions no power of their own, so this
# part is worked out once more here from each net's capacitance and its
# driver's activity, at the supply POWER_VOLTS, to be shown beside it.
if {$partition_lib ne ""} {
  set volts $::env(POWER_VOLTS)
  set switching 0.0
  foreach pin [get_pins -quiet -of_objects [get_cells -filter "ref_name == tl1_bank" *] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set farads [expr {[get_property $net capacitance] * [sta::unit_scale capacitance]}]
    set density [lindex [get_property $pin activity] 0]
    set switching [expr {$switching + 0.5 * $farads * $volts * $volts * $density}]
  }
  puts $table "partition_output_nets,,$switching,,$switching"
  puts [format "PARTITION OUTPUT NETS %.6e W" $switching]
}
close $table
puts "POWER PASSED"
