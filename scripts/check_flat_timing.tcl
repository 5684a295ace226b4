set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow lib kit.tcl]

# SETTINGS
# One mode and one corner a session, since the RAMs have a single view that
# both corners would otherwise share. FLAT_PARASITICS is "spef", with a SPEF
# for both levels, or "none" for a dry run on placed netlists, whose wires are
# then taken as ideal.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc $::env(FLAT_SDC)
set top_netlist $::env(FLAT_TOP_NETLIST)
set bank_netlist $::env(FLAT_BANK_NETLIST)
set parasitics $::env(FLAT_PARASITICS)
set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
set kit_corners {slow SS fast FF}
set unannotated_limit_pct 1.0

proc give_up {message} {
  puts "FAULT $message"
  puts "CHECK FAILED"
  exit 1
}

if {![dict exists $kit_corners $corner]} { give_up "FLAT_CORNER is $corner, not slow or fast" }
set inputs [list $sdc $top_netlist $bank_netlist]
if {$parasitics eq "spef"} {
  set top_spef $::env(FLAT_TOP_SPEF)
  set bank_spef $::env(FLAT_BANK_SPEF)
  lappend inputs $top_spef $bank_spef
} elseif {$parasitics ne "none"} {
  give_up "FLAT_PARASITICS is $parasitics, not spef or none"
}
set missing [lmap file $inputs { if {[file exists $file]} continue else { set file } }]
if {[llength $missing]} { give_up "missing inputs: [join $missing {, }]" }

# LIBRARIES
foreach lib [concat [kit_cell_libs [dict get $kit_corners $corner]] [kit_macro_libs]] {
  read_liberty $lib
}

# NETLISTS
# The partition's netlist stands for every copy, so the top links it and
# each copy is timed with the partition's own cells and wires.
read_verilog $bank_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes erne_tl1]} {
  give_up "the netlists hold cells that no Liberty file has"
}

# PARASITICS
if {$parasitics eq "spef"} {
  read_spef $top_spef
  foreach instance $bank_instances {
    read_spef -path $instance $bank_spef
  }
  # A SPEF written for another netlist leaves whole levels without wires,
  # which would then be timed as ideal. Up to 1% of the drivers with loads may
  # lack them, such as tie cells, which estimated wires leave out.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set counts [regexp -all -inline {(\d+) (?:partially )?unannotated drivers} $annotation]
  if {[llength $counts] != 4} {
    give_up "unparsed parasitic annotation report: [string range $annotation 0 200]"
  }
  set count [expr {[lindex $counts 1] + [lindex $counts 3]}]
  set listed 0
  set loaded {}
  foreach line [split $annotation \n] {
    if {[llength $line] != 1} continue
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      incr listed
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
      }
    } elseif {[llength [get_ports -quiet $name]]} {
      incr listed
      lappend loaded $name
    }
  }
  if {$listed != $count} {
    give_up "the annotation report counts $count drivers without parasitics and names $listed"
  }
  set drivers [llength [get_pins -hierarchical -quiet * -filter "direction == output"]]
  set share [expr {100.0 * [llength $loaded] / max($drivers, 1)}]
  puts [format "PARASITICS %d of %d drivers with loads have none (%.2f%%), such as %s" \
    [llength $loaded] $drivers $share [lrange $loaded 0 4]]
  if {$share > $unannotated_limit_pct} {
    give_up "more than $unannotated_limit_pct% of the loaded drivers have no parasitics"
  }
}

# CONSTRAINTS
# On the routed netlists the port budgets follow the built trees, as in the
# flow and in sign-off, so the constraints are read with the trees marked
# built. A speed grade's periods (ps) reach the functional constraints as
# the variables period and lite_period, and clk must then run at the grade's
# period, or the session would time another grade.
if {$parasitics eq "spef"} {
  set ::clock_tree_built 1
}
set grade_period [expr {[info exists ::env(FLAT_PERIOD)] ? $::env(FLAT_PERIOD) : ""}]
if {$grade_period ne ""} {
  set period $grade_period
  if {[info exists ::env(FLAT_LITE_PERIOD)] && $::env(FLAT_LITE_PERIOD) ne ""} {
    set lite_period $::env(FLAT_LITE_PERIOD)
  }
}
read_sdc $sdc
if {$parasitics eq "spef"} {
  set_propagated_clock [all_clocks]
}
set session "$mode $corner"
if {$grade_period ne ""} {
  set clock_period [get_property [get_clocks clk] period]
  if {abs($clock_period - $grade_period) > 0.01} {
    give_up "$sdc sets clk to $clock_period ps, not to the grade's $grade_period ps"
  }
  append session " at $grade_period ps"
}

# SLACK
# The goals (ps) hold the layouts to the margins of an earlier release.
proc goal {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { return 0.0 }
  return $::env($name)
}
set setup_goal [expr {$mode eq "func" ? [goal FLAT_SETUP_GOAL] : 0.0}]
set hold_goal [goal FLAT_HOLD_GOAL]
set faults 0
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "FLAT %-18s setup %8.1f ps  hold %8.1f ps" $session $setup $hold]
if {$setup < $setup_goal} {
  puts [format "FAULT %s: setup slack is %.1f ps, under %.1f ps" $session $setup $setup_goal]
  report_checks -path_delay max -digits 1
  incr faults
}
if {$hold < $hold_goal} {
  puts [format "FAULT %s: hold slack is %.1f ps, under %.1f ps" $session $hold $hold_goal]
  report_checks -path_delay min -digits 1
  incr faults
}

# PARTITION INPUTS
# The partition's constraints take its functional inputs to arrive no earlier
# than partition_input_min after the early clock arrival at a reference
# register, the one nearest the mean clock arrival (midway between early and
# late) of its registers, and its scan inputs no earlier than
# partition_scan_input_min after it, in both modes. Each copy is held to that
# here with its own reference and the earliest arrival at each input pin. The
# reference's early arrival carries the early derate on the top's tree too;
# counted from the late arrival at the copy's clock pin instead, the margin
# is smaller by the spread of that pin's arrival, which is printed beside it.
# The flat hold check above times every such path in full.
set ports_file [file join $root constraints tl1_bank.ports.tcl]
if {[info exists ::env(FLAT_PARTITION_PORTS)]} { set ports_file $::env(FLAT_PARTITION_PORTS) }
source $ports_file
if {$parasitics eq "spef" && $mode in {func shift}} {
  foreach instance $bank_instances {
    set registers {}
    foreach pin [get_pins -quiet $instance/*/CLK] {
      set name [get_full_name $pin]
      if {![get_property $pin is_register_clock] || [string match */u_icg/CLK $name]} continue
      # Spare flops have their clock tied low and no arrival; any other
      # register without a finite arrival stops the check.
      if {[string match */spare_g*_dff_*/CLK $name]} continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {$early eq "" || $late eq ""} continue
      if {![string is double -strict $early] || ![string is double -strict $late] ||
          [string match -nocase *inf* $early$late]} {
        give_up "$name has no finite clock arrival ($early, $late)"
      }
      lappend registers [list $name $early [expr {($early + $late) / 2.0}]]
    }
    if {[llength $registers] < 4000} { give_up "$instance: clock arrivals found at [llength $registers] registers" }
    set mean [expr {[tcl::mathop::+ {*}[lmap register $registers { lindex $register 2 }]] / [llength $registers]}]
    set ranked [lsort -real -index 0 [lsort -index 1 [lmap register $registers {
      list [expr {abs([lindex $register 2] - $mean)}] [lindex $register 0] [lindex $register 1]
    }]]]
    lassign [lindex $ranked 0] - reference reference_time
    set clock_pin [get_pins $instance/clk]
    set pin_early [get_property $clock_pin arrival_min_rise]
    set pin_late [get_property $clock_pin arrival_max_rise]
    if {$pin_early eq "" || $pin_late eq ""} { give_up "$instance/clk has no clock arrival" }
    set worst ""
    set timed 0
    foreach pin [get_pins $instance/* -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[regexp {/(clk|scan_en)$} $name]} continue
      set limit [expr {[regexp {/scan_in} $name] ? $partition_scan_input_min : $partition_input_min}]
      set arrival [get_property $pin arrival_min]
      if {$arrival eq ""} { give_up "$name has no arrival" }
      incr timed
      set margin [expr {$arrival - $reference_time - $limit}]
      if {$worst eq "" || $margin < [lindex $worst 0]} { set worst [list $margin $name [expr {$arrival - $reference_time}] $limit] }
    }
    lassign $worst margin name offset limit
    puts [format "FLAT %-18s %s inputs: earliest %s at %.1f ps after the reference clock (%.1f ps at %s), %.1f ps over the %g ps taken, %d pins; clock pin spread %.1f ps" \
      $session $instance $name $offset $reference_time $reference $margin $limit $timed [expr {$pin_late - $pin_early}]]
    if {$margin < 0} {
      puts [format "FAULT %s: %s arrives %.1f ps after the reference clock, before the %g ps taken" $session $name $offset $limit]
      incr faults
    }
  }
}

# SCAN ENABLE
# In the shift_enable mode scan_en is free, and the mode is there for its
# paths. Each must be timed, to every scan flop's and clock gate's test
# enable (pin SE), in the partitions as in the top.
if {$mode eq "shift_enable"} {
  set port [get_ports scan_en]
  set test_pins [llength [get_pins -hierarchical */SE]]
  foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $paths]} { give_up "no $check path from scan_en is timed" }
    set worst [get_property [lindex $paths 0] slack]
    set ends [llength $paths]
    puts [format "FLAT %-18s scan_en %s %8.1f ps at %d of %d test enables" $session $check $worst $ends $test_pins]
    if {$ends < $test_pins} {
      puts [format "FAULT %s: scan_en reaches %d of %d test enables" $session $ends $test_pins]
      incr faults
    }
    set least [expr {$check eq "hold" ? [goal FLAT_SCAN_EN_HOLD_GOAL] : 0.0}]
    if {$worst < $least} {
      puts [format "FAULT %s: scan_en %s slack is %.1f ps, under %.1f ps" $session $check $worst $least]
      report_checks -from $port -path_delay $side -digits 1
      incr faults
    }
  }
}

if {$parasitics eq "none"} {
  puts "NOTE dry run without parasitics: wires are ideal and clocks are not propagated"
}
if {$faults} {
  puts "CHECK FAILED with $faults faults"
  exit 1
}
puts "CHECK PASSED"
