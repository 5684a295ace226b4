set verdict SDC
source [file join [file dirname [info script]] timing_session.tcl]

set mode $::env(TIMING_MODE)
set sdc $::env(TIMING_SDC)
set out $::env(SDC_OUT)
if {![file exists $sdc]} { give_up "missing constraints $sdc" }

# RECORDING
# Every constraint that the files give outside a procedure is kept as the
# timer resolved its arguments, with the file and line that gave it. The
# procedures that place port budgets at the built trees call some of these
# commands themselves; their calls are left out.
set constraint_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_propagated_clock set_timing_derate set_load set_driving_cell set_input_transition
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_case_analysis set_disable_timing set_max_transition set_max_capacitance set_max_fanout
  set_clock_gating_check set_sense set_logic_zero set_logic_one set_ideal_network group_path
  set_operating_conditions set_wire_load_model set_max_area set_min_pulse_width set_data_check
}
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups
  set_disable_timing set_case_analysis}
set calls {}
namespace eval ::resolved {}
foreach command $constraint_commands {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::resolved::$command
  proc ::$command {args} [format {
    if {$::recording && [info level] == $::constraint_level + 1} { record %1$s $args }
    uplevel 1 [list ::resolved::%1$s {*}$args]
  } $command]
}

proc record {command words} {
  set file ""
  for {set depth [expr {[info frame] - 1}]} {$depth > 0} {incr depth -1} {
    set frame [info frame $depth]
    if {[dict exists $frame file] && [string match *.sdc [dict get $frame file]]} {
      set file [dict get $frame file]
      set line [dict get $frame line]
      break
    }
  }
  if {$file eq ""} { give_up "$command was called from no constraint file" }
  lappend ::calls [list $command $file $line $words]
}

# CONSTRAINTS
set ::clock_tree_built 1
set constraint_level [info level]
set recording 1
source $sdc
set recording 0
set_propagated_clock [all_clocks]

# NAMES
# Objects are written by name and read back at once, so that each query
# finds exactly the objects that the constraint was given.
proc kind {word} {
  if {[catch {llength $word} count] || !$count} { return "" }
  set kinds [lsort -unique [lmap item $word {
    if {![regexp {^_[0-9a-f]+_p_(Port|Pin|Clock|LibertyCell|Instance|Net)$} $item -> kind]} { return "" }
    set kind
  }]]
  expr {[llength $kinds] == 1 ? [lindex $kinds 0] : ""}
}

proc same {query objects} {
  expr {[lsort [eval $query]] eq [lsort $objects]}
}

# Whole buses are written as name[*].
proc port_patterns {ports} {
  set buses {}
  set patterns {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      dict lappend buses $bus $name
    } else {
      lappend patterns $name
    }
  }
  dict for {bus names} $buses {
    if {[llength [get_ports -quiet "$bus\[*\]"]] == [llength $names]} {
      lappend patterns "$bus\[*\]"
    } else {
      lappend patterns {*}$names
    }
  }
  return $patterns
}

proc braced {names} {
  set lines {}
  set line ""
  foreach name $names {
    if {[string length $line] + [string length $name] > 90 && $line ne ""} {
      lappend lines $line
      set line ""
    }
    append line [expr {$line eq "" ? "" : " "}] $name
  }
  lappend lines $line
  return "\{[join $lines "\n    "]\}"
}

proc object_text {kind objects} {
  switch -- $kind {
    Port {
      foreach query {{all_inputs} {all_inputs -no_clocks} {all_outputs}} {
        if {[same $query $objects]} { return "\[$query\]" }
      }
      set query "get_ports [braced [port_patterns $objects]]"
    }
    Pin { set query "get_pins [braced [lmap object $objects { get_full_name $object }]]" }
    Clock { set query "get_clocks [braced [lmap object $objects { get_name $object }]]" }
    LibertyCell { set query "get_lib_cells [braced [lmap object $objects { format */%s [get_name $object] }]]" }
    Instance { set query "get_cells [braced [lmap object $objects { get_full_name $object }]]" }
    Net { set query "get_nets [braced [lmap object $objects { get_full_name $object }]]" }
  }
  if {![same $query $objects]} { give_up "the query $query finds other objects than the constraint had" }
  return "\[$query\]"
}

proc command_text {command words} {
  set text $command
  foreach word $words {
    set kind [kind $word]
    append text " " [expr {$kind eq "" ? [list $word] : [object_text $kind $word]}]
  }
  return $text
}

# REASONS
# The comment that heads the paragraph of each call in its file, found by
# walking up over the paragraph's code to its comment lines.
proc comment {file line} {
  global file_lines
  if {![info exists file_lines($file)]} {
    set channel [open $file]
    set file_lines($file) [split [read $channel] \n]
    close $channel
  }
  set lines $file_lines($file)
  set index [expr {$line - 2}]
  while {$index >= 0} {
    set text [string trim [lindex $lines $index]]
    if {$text eq "" || [string match #* $text]} break
    incr index -1
  }
  set last $index
  while {$index >= 0 && [string match #* [string trim [lindex $lines $index]]]} { incr index -1 }
  set comment [lmap text [lrange $lines $index+1 $last] { string trim $text }]
  list $file:[expr {$index + 2}] $comment
}

proc reasoned {comment} {
  foreach text $comment {
    if {[regexp {[a-z]} $text]} { return 1 }
  }
  return 0
}

# CHECKS
# A constraint command that the files hold but that is not recorded above
# would be lost. Port budgets must name the register that stands for the
# built tree, and every exception needs its written reason.
set files [lsort -unique [concat [file normalize $sdc] [lmap call $calls { file normalize [lindex $call 1] }]]]
foreach file $files {
  set channel [open $file]
  set number 0
  foreach text [split [read $channel] \n] {
    incr number
    if {[regexp {^\s*((?:set|create|group)_\w+)} $text -> command] && $command ni $constraint_commands} {
      give_up "$file:$number: $command would be left out of the hand-off constraints"
    }
  }
  close $channel
}
foreach call $calls {
  lassign $call command file line words
  if {$command in {set_input_delay set_output_delay} && "-clock" in $words && "-reference_pin" ni $words} {
    give_up "$file:$line: $command has no reference pin, so the trees were not seen"
  }
  if {$command in $exception_commands && ![reasoned [lindex [comment $file $line] 1]]} {
    give_up "$file:$line: $command has no written reason above it"
  }
}

# UNITS
with_output_to_variable units { report_units }
if {![regexp {time\s+1(\S+)} $units -> time_unit] || ![regexp {capacitance\s+1(\S+)} $units -> load_unit]} {
  give_up "unparsed units: $units"
}

# OUTPUT
set channel [open $out w]
puts $channel "# Constraints of $design in mode $mode. Every value was resolved by the timer on"
puts $channel "# the final layout at $corner, with the parasitics of [file tail $top_spef]. Port budgets count"
puts $channel "# from the register whose clock arrival lay nearest its clock's mean at $corner,"
puts $channel "# which may be another register at another corner, so the file serves $corner alone."
puts $channel ""
puts $channel "set_units -time $time_unit -capacitance $load_unit"
set previous ""
set clocks_done 0
foreach call $calls {
  lassign $call command file line words
  lassign [comment $file $line] key comment
  if {$key ne $previous} {
    if {$previous ne "" && $clocks_done == 1} {
      puts $channel ""
      puts $channel "# CLOCK TREES"
      puts $channel "# The netlists carry their clock trees, so every clock is propagated."
      puts $channel "set_propagated_clock \[all_clocks\]"
      set clocks_done 2
    }
    puts $channel ""
    foreach text $comment { puts $channel $text }
    set previous $key
  }
  puts $channel [command_text $command $words]
  if {$command eq "create_clock" && !$clocks_done} { set clocks_done 1 }
}
if {$clocks_done != 2} { give_up "the constraints create no clock ahead of other constraints" }
close $channel

set channel [open $out]
set text [read $channel]
close $channel
if {[regexp -line {^\s*source\s} $text]} { give_up "$out sources another file" }
puts "SDC $design $mode: [llength $calls] constraints written to $out"
puts "SDC PASSED"
