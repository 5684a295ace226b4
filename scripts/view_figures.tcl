set verdict FIGURES
source [file join [file dirname [info script]] timing_session.tcl]

# SETTINGS
# Flat timing of what the top's timing view stands for, from the pins. Each
# clock pin gets the slew that the constraints' driver gives it in the flat
# clock figures (FIGURES_CLOCKS), as a transition without the driver, whose
# delay the chip counts in its own tree. Port arcs are timed from an edge at
# the pin, without derates or uncertainty, which the views do not carry.
set out $::env(FIGURES_OUT)
set clock_figures $::env(FIGURES_CLOCKS)
set data_slew $::env(FIGURES_DATA_SLEW)
set load $::env(FIGURES_LOAD)
set ports $::env(FIGURES_PORTS)
set mode_sdc $::env(FIGURES_SDC)
if {$level ne "flat"} { give_up "TIMING_LEVEL is $level, not flat" }
if {![file exists $clock_figures]} { give_up "missing clock figures $clock_figures" }
if {![file exists $mode_sdc]} { give_up "missing constraints $mode_sdc" }

set clock_slews {}
set channel [open $clock_figures]
foreach line [split [read $channel] \n] {
  set fields [split $line ,]
  if {[lindex $fields 0] eq "clock_pin" && [string is double -strict [lindex $fields 8]]} {
    dict set clock_slews [lindex $fields 2] [lindex $fields 8]
  }
}
close $channel
foreach clock {clk lite_clk} {
  if {![dict exists $clock_slews $clock]} { give_up "$clock_figures gives no slew at $clock" }
}

# CLOCKS
# The clocks of the constraints and the mode's case analysis. Port delays
# and loads are set below, and no derate is set.
set period 1000
set lite_period 2000
create_clock -name clk -period $period [get_ports clk]
create_clock -name lite_clk -period $lite_period -waveform [list 0 [expr {$lite_period / 2}]] [get_ports lite_clk]
set channel [open $mode_sdc]
foreach line [split [read $channel] \n] {
  if {[string match "set_case_analysis *" $line]} { eval $line }
}
close $channel
set_propagated_clock [all_clocks]
dict for {clock slew} $clock_slews {
  set_input_transition $slew [get_ports $clock]
}
set_load $load [all_outputs]

set rows {}
dict for {clock slew} $clock_slews {
  lappend rows [format "%s,clock_slew,%s,%s,rise,%.2f" $corner $clock $clock $slew]
}
lappend rows [format "%s,data_slew,,,,%.2f" $corner $data_slew]
lappend rows [format "%s,load,,,,%.2f" $corner $load]
proc add_row {kind clock port transition value} {
  lappend ::rows [format "%s,%s,%s,%s,%s,%.2f" $::corner $kind $clock $port $transition $value]
}

# CLOCK TREE PATH
# Earliest and latest rising arrival at any register clock pin, RAMs
# included, from the clock pin.
foreach clock [dict keys $clock_slews] {
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {![llength $early] || "" in $early || "" in $late} { give_up "$clock reaches a register without an arrival" }
  add_row clock_tree_min $clock $clock rise [tcl::mathfunc::min {*}$early]
  add_row clock_tree_max $clock $clock rise [tcl::mathfunc::max {*}$late]
}

# CLOCK TO OUTPUT
# Timed before any input delay is set, so that every arrival at an output
# is launched by a register.
foreach {group clock names} $ports {
  foreach name $names {
    set port [get_ports -quiet $name]
    if {![llength $port]} { give_up "$group port $name is not in the design" }
    if {[get_property $port direction] ne "output"} continue
    foreach edge {rise fall} {
      set late [get_property $port arrival_max_$edge]
      set early [get_property $port arrival_min_$edge]
      if {$late eq "" || $early eq ""} { give_up "$group output $name has no $edge arrival" }
      add_row clock_to_output_max $clock $name $edge $late
      add_row clock_to_output_min $clock $name $edge $early
    }
  }
}

# SETUP AND HOLD AT INPUTS
# From an arrival at the pin on the clock's edge, to registers of the same
# clock: the setup arc is the period less the slack, the hold arc the
# negative hold slack.
proc worst_end {port edge side clock} {
  set worst ""
  foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set capture [get_property $end endpoint_clock]
    if {$capture eq "" || $capture eq "NULL" || [get_name $capture] ne $clock} continue
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set inputs {}
foreach {group clock names} $ports {
  foreach name $names {
    set port [get_ports $name]
    if {[get_property $port direction] ne "input"} continue
    set_input_delay 0 -clock $clock $port
    set_input_transition $data_slew $port
    lappend inputs $group $clock $name
  }
}
foreach {group clock name} $inputs {
  set port [get_ports $name]
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    set setup [worst_end $port $edge max $clock]
    set hold [worst_end $port $edge min $clock]
    if {$setup eq "" || $hold eq ""} { give_up "$group input $name reaches no register of $clock on a $edge edge" }
    add_row setup $clock $name $edge [expr {$period - $setup}]
    add_row hold $clock $name $edge [expr {-$hold}]
  }
}

# RESULTS
file mkdir [file dirname $out]
set channel [open $out w]
puts $channel "corner,kind,clock,port,transition,flat_ps"
puts $channel [join $rows \n]
close $channel
puts "FIGURES [llength $rows] figures in $out"
puts "FIGURES PASSED"
