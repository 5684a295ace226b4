set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow lib kit.tcl]

# SETTINGS
# One level, mode and corner a session, by default the fast corner.
# HOLD_LEVEL is "bank" (the partition alone with its own constraints) or
# "flat" (both netlists, the partition's wires read into every copy). The derates must be those of
# the constraints, since the nominal clock and data delays are taken back
# from the derated ones.
set level $::env(HOLD_LEVEL)
set mode $::env(HOLD_MODE)
set sdc $::env(HOLD_SDC)
set out $::env(HOLD_OUT)
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]
set kit_corners {slow SS fast FF}
set sample [expr {[info exists ::env(HOLD_SAMPLE)] ? $::env(HOLD_SAMPLE) : 8}]
if {![info exists ::env(HOLD_MARGIN)] || ![string is double -strict $::env(HOLD_MARGIN)]} {
  puts "FAULT HOLD_MARGIN is not set to a number"
  exit 1
}
set margin $::env(HOLD_MARGIN)
set early_derate 0.95
set late_derate 1.05
set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
set unannotated_limit_pct 1.0

proc give_up {message} {
  puts "FAULT $message"
  exit 1
}

switch $level {
  bank { set names {HOLD_BANK_NETLIST HOLD_BANK_SPEF} }
  flat { set names {HOLD_TOP_NETLIST HOLD_BANK_NETLIST HOLD_TOP_SPEF HOLD_BANK_SPEF} }
  default { give_up "HOLD_LEVEL is $level, not bank or flat" }
}
if {$mode ni {func shift}} { give_up "HOLD_MODE is $mode, not func or shift" }
if {![dict exists $kit_corners $corner]} { give_up "HOLD_CORNER is $corner, not slow or fast" }
foreach name [concat $names HOLD_SDC] {
  if {![info exists ::env($name)]} { give_up "$name is not set" }
  if {![file exists $::env($name)]} { give_up "$name names a missing file: $::env($name)" }
}

# DESIGN
foreach lib [concat [kit_cell_libs [dict get $kit_corners $corner]] [kit_macro_libs]] {
  read_liberty $lib
}
read_verilog $::env(HOLD_BANK_NETLIST)
if {$level eq "flat"} {
  read_verilog $::env(HOLD_TOP_NETLIST)
  set design erne_tl1
} else {
  set design tl1_bank
}
if {![link_design -no_black_boxes $design]} { give_up "the netlists hold cells that no Liberty file has" }

# PARASITICS
if {$level eq "flat"} {
  read_spef $::env(HOLD_TOP_SPEF)
  foreach instance $bank_instances {
    read_spef -path $instance $::env(HOLD_BANK_SPEF)
  }
} else {
  read_spef $::env(HOLD_BANK_SPEF)
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts [regexp -all -inline {(\d+) (?:partially )?unannotated drivers} $annotation]
if {[llength $counts] != 4} { give_up "unparsed parasitic annotation report: [string range $annotation 0 200]" }
set unannotated [expr {[lindex $counts 1] + [lindex $counts 3]}]
# Only drivers with loads count: the spare cells' outputs are open and have
# no wire by design. Every listed driver must be found.
set listed 0
set loaded 0
foreach line [split $annotation \n] {
  if {[llength $line] != 1} continue
  set name [lindex $line 0]
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    incr listed
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr loaded }
  } elseif {[llength [get_ports -quiet $name]]} {
    incr listed
    incr loaded
  }
}
if {$listed != $unannotated} { give_up "the annotation report counts $unannotated drivers without wires and names $listed" }
set drivers [llength [get_pins -hierarchical -quiet * -filter "direction == output"]]
set share [expr {100.0 * $loaded / max($drivers, 1)}]
puts [format "PARASITICS %d of %d drivers with loads have no wires (%.2f%%), %d without loads" $loaded $drivers $share [expr {$unannotated - $loaded}]]
if {$share > $unannotated_limit_pct} { give_up "more than $unannotated_limit_pct% of the drivers with loads have no wires" }

# CONSTRAINTS
# As in the flow's routed stages: port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set crpr [sta::crpr_enabled]
puts "CRPR enabled $crpr"
if {!$crpr} { give_up "clock reconvergence pessimism removal is off" }
set worst [worst_slack -min]
puts [format "HOLD %s %s %s: worst hold slack %.1f ps" $level $mode $corner $worst]

# HOLD BUFFERS
# Each of the level's own hold buffers is followed forward through buffers and
# inverters to the pins it ends on: a register or RAM input, an output port,
# or in the flat session a partition pin.
proc is_repeater {cell} {
  regexp {^(BUF|INV|HB)} [get_property $cell ref_name]
}

proc is_hold_cell {name} {
  regexp {(^|/)hold[0-9]+$} $name
}

proc chain_ends {cell} {
  set ends {}
  set seen {}
  set queue [list $cell]
  while {[llength $queue]} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {![llength $net]} continue
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load [get_cells -of_objects $pin]
      if {![get_property $load is_hierarchical] && [is_repeater $load] && [dict size $seen] < 64} {
        lappend queue $load
      } else {
        lappend ends [get_full_name $pin]
      }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend ends [get_full_name $port]
    }
  }
  lsort -unique $ends
}

proc unit_of {name} {
  set first [lindex [split $name /] 0]
  if {[regexp {^u_bank[0-9]+$} $first]} { return partition }
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $first -> unit]} { return $unit }
  return own
}

set hold_cells [get_cells -quiet hold*]
if {![llength $hold_cells]} { give_up "the $level netlist has no hold buffers" }
set end_cells {}
set shared 0
foreach cell $hold_cells {
  set ends [chain_ends $cell]
  if {![llength $ends]} { give_up "[get_full_name $cell] reaches no endpoint" }
  if {[llength $ends] > 1} { incr shared }
  dict lappend end_cells [lindex $ends 0] [get_full_name $cell]
}
puts [format "HOLD BUFFERS %d, ending on %d pins, %d of them on more than one" \
  [llength $hold_cells] [dict size $end_cells] $shared]

# The hold buffers' share of one path: their cell delays and the wires they
# drive, in ps.
proc hold_share {path} {
  set share 0.0
  set previous_cell ""
  set previous_arrival ""
  foreach point [get_property $path points] {
    set cell [file dirname [get_full_name [$point pin]]]
    set arrival [$point arrival]
    if {$previous_arrival ne "" && ([is_hold_cell $previous_cell] || [is_hold_cell $cell] && $cell eq $previous_cell)} {
      set share [expr {$share + $arrival - $previous_arrival}]
    }
    set previous_cell $cell
    set previous_arrival $arrival
  }
  expr {$share * 1e12}
}

proc start_kind {start} {
  set name [get_full_name $start]
  if {[llength [get_ports -quiet $name]]} { return port }
  if {[unit_of $name] eq "partition"} { return partition }
  return register
}

# GROUPS
# A scan input in shift mode is grouped by the unit of its flop, and any other
# pin in functional mode by its unit, or as a port path where the worst hold
# path to it starts at an input port. Hold buffers that end on pins of the
# other mode are counted apart. The worst path to each pin gives its slack
# and start.

# A chain that ends inside logic, such as a repair cell, is timed through
# that pin and grouped by the end of its worst path.
proc worst_path {end} {
  set pin [get_pins -quiet $end]
  if {![llength $pin]} {
    set target [list -to [get_ports $end]]
  } elseif {[get_property [get_cells -of_objects $pin] is_hierarchical]} {
    set target [list -through $pin]
  } else {
    set target [list -to $pin]
    set paths [find_timing_paths {*}$target -path_delay min -group_path_count 1]
    if {[llength $paths]} { return [list $target [lindex $paths 0]] }
    set target [list -through $pin]
  }
  set paths [find_timing_paths {*}$target -path_delay min -group_path_count 1]
  list $target [lindex $paths 0]
}

set groups {}
set other_mode 0
set untimed {}
dict for {end cells} $end_cells {
  if {[lindex [split $end /] end] eq "SI" && $mode ne "shift"} {
    incr other_mode [llength $cells]
    continue
  }
  lassign [worst_path $end] target path
  if {$path eq ""} {
    lappend untimed $end
    continue
  }
  set finish [get_full_name [get_property $path endpoint]]
  set is_scan [expr {[lindex [split $finish /] end] eq "SI"}]
  if {$is_scan != ($mode eq "shift")} {
    incr other_mode [llength $cells]
    continue
  }
  set start [get_property $path startpoint]
  set kind [start_kind $start]
  set unit [unit_of $end]
  if {[lindex $target 0] eq "-through" && $unit ne "partition"} { set unit [unit_of $finish] }
  if {$is_scan} {
    set group "scan $unit"
  } elseif {$unit eq "partition"} {
    set group "partition inputs"
  } elseif {$level eq "bank" && $kind eq "port"} {
    set group "input ports"
  } else {
    set group "data $unit"
  }
  set slack [get_property $path slack]
  dict lappend groups $group [list $end [llength $cells] $slack $kind [unit_of [get_full_name $start]] \
    [expr {$slack - [hold_share $path]}] $target]
}
puts "HOLD BUFFERS on pins of the other mode: $other_mode"
puts "HOLD BUFFERS ending on pins with no hold path in this mode: [llength $untimed] pins, such as [lrange $untimed 0 4]"

# PATH FIGURES
# The worst hold path to one pin, read from the expanded report. The common
# point is the last pin that the launch and capture clock paths share. Derate
# pessimism is what the uncommon clock branches carry beyond their nominal
# delays, launch early and capture late; the data path's early derate is shown
# apart. The hold buffers' share is their own cell delay and the wire that each
# drives, so the figure before fixing keeps the wire into the first buffer as
# the original net.
proc report_lines {target} {
  with_output_to_variable text {
    report_checks {*}$target -path_delay min -format full_clock_expanded -fields {input_pin} -digits 3 -no_line_splits
  }
  return $text
}

proc path_figures {end target} {
  global early_derate late_derate
  set text [report_lines $target]
  set side launch_clock
  set launch_clock {}
  set data {}
  set capture {}
  set figures [dict create uncertainty 0 crpr 0 library 0 start {} end {}]
  set port_start 0
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} { dict set figures start $name }
    if {[regexp {^Endpoint: (\S+)} $line -> name]} { dict set figures end $name }
    if {$side ne "capture" && [regexp {^\s+(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      dict set figures arrival $time
      set side capture
      continue
    }
    if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> delay]} { dict set figures uncertainty $delay }
    if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} { dict set figures crpr $delay }
    if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+library hold time} $line -> delay]} { dict set figures library $delay }
    if {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack]} { dict set figures slack $slack }

    # An input port's path is launched at its reference pin's clock arrival.
    if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+input external delay} $line -> delay time]} {
      set port_start 1
      dict set figures launch_arrival $time
      set side data
      continue
    }
    if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
      lappend $side [list $pin $delay $time $cell]
      if {$side eq "launch_clock" && [file dirname $pin] eq [dict get $figures start]} {
        dict set figures launch_arrival $time
        set side data
      }
    }
  }
  if {![dict exists $figures slack] || ![dict exists $figures launch_arrival] || ![llength $data] || ![llength $capture]} {
    give_up "unparsed hold report for $end: [string range $text 0 300]"
  }
  set launch_arrival [dict get $figures launch_arrival]

  # Capture clock path up to the end register's clock pin.
  set finish [dict get $figures end]
  set capture_clock {}
  foreach entry $capture {
    lappend capture_clock $entry
    if {[file dirname [lindex $entry 0]] eq $finish} break
  }
  set capture_arrival [lindex $capture_clock end 2]

  # Common point
  set common ""
  set launch_common 0
  set capture_common 0
  set count [expr {min([llength $launch_clock], [llength $capture_clock])}]
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $launch_clock $i 0] ne [lindex $capture_clock $i 0]} break
    set common [lindex $launch_clock $i 0]
    set launch_common [lindex $launch_clock $i 2]
    set capture_common [lindex $capture_clock $i 2]
  }
  set launch_uncommon [expr {$launch_arrival - $launch_common}]
  set capture_uncommon [expr {$capture_arrival - $capture_common}]
  set uncredited [expr {$capture_common - $launch_common + [dict get $figures crpr]}]
  set skew [expr {$capture_uncommon / $late_derate - $launch_uncommon / $early_derate}]
  set derate_left [expr {$capture_uncommon * (1.0 - 1.0 / $late_derate) + $launch_uncommon * (1.0 / $early_derate - 1.0)}]

  # Data delay and the hold buffers' share
  set data_delay [expr {[dict get $figures arrival] - $launch_arrival}]
  set hold_share 0.0
  set hold_count 0
  set previous ""
  foreach entry $data {
    lassign $entry pin delay time cell
    set instance [file dirname $pin]
    # An input pin's line is the wire into it, charged to the cell that drives it.
    if {$previous ne "" && [is_hold_cell $previous] && $instance ne $previous} {
      set hold_share [expr {$hold_share + $delay}]
    }
    if {[is_hold_cell $instance]} {
      if {$instance ne $previous} { incr hold_count }
      if {$instance eq $previous} { set hold_share [expr {$hold_share + $delay}] }
    }
    set previous $instance
  }
  set data_derate [expr {$data_delay * (1.0 / $early_derate - 1.0)}]
  dict set figures launch_arrival $launch_arrival
  dict set figures capture_arrival $capture_arrival
  dict set figures common $common
  dict set figures common_launch $launch_common
  dict set figures common_capture $capture_common
  dict set figures derate_left $derate_left
  dict set figures skew $skew
  dict set figures uncredited $uncredited
  dict set figures port_start $port_start
  dict set figures data_derate $data_derate
  dict set figures data_delay $data_delay
  dict set figures hold_share $hold_share
  dict set figures hold_count $hold_count
  dict set figures text $text
  return $figures
}

# SAMPLES
# Per group the paths with the most hold buffers, then those around the
# median count.
file mkdir [file dirname $out]
set channel [open $out w]
puts $channel "hold paths: level $level, mode $mode, corner $corner, worst hold slack [format %.1f $worst] ps, CRPR enabled $crpr"
puts $channel "hold buffers [llength $hold_cells], on pins of the other mode $other_mode, ending on more than one pin $shared"
puts $channel "pins with no hold path in this mode [llength $untimed]: [lrange $untimed 0 9]"
puts $channel "times in ps; derate left = capture uncommon x (1 - 1/$late_derate) + launch uncommon x (1/$early_derate - 1)"
puts $channel "skew = nominal capture less launch delay of the uncommon clock branches"
puts $channel "without = slack less the hold buffers' share"
puts $channel "uncred = late less early arrival at the common point, less the CRPR credit"
puts $channel "data_d = data delay x (1/$early_derate - 1); data from the launch clock pin, or the input delay, to the end pin"
puts $channel "before = data delay less the hold buffers' cell delays and the wires they drive"
puts $channel ""
puts $channel "meets = pins whose worst path would meet hold without its hold buffers, at slack 0 and at the repair's margin of $margin ps"
puts $channel ""
puts $channel [format "%-24s %8s %8s %8s %9s %8s %8s %8s %8s %8s %8s %8s" group buffers pins port port_buf partition register median_n slack_med without meets meets_m]
set summary {}
foreach group [lsort [dict keys $groups]] {
  set members [dict get $groups $group]
  set buffers [tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]]
  set kinds [dict create port 0 partition 0 register 0]
  set port_buffers 0
  foreach member $members {
    dict incr kinds [lindex $member 3]
    if {[lindex $member 3] eq "port"} { incr port_buffers [lindex $member 1] }
  }
  set sorted [lsort -integer -decreasing -index 1 $members]
  set middle [expr {[llength $sorted] / 2}]
  set median [lindex $sorted $middle 1]
  set slack_median [lindex [lsort -real [lmap member $members { lindex $member 2 }]] $middle]
  set without [lsort -real [lmap member $members { lindex $member 5 }]]
  set meets 0
  set meets_margin 0
  foreach value $without {
    if {$value >= 0} { incr meets }
    if {$value >= $margin} { incr meets_margin }
  }
  puts $channel [format "%-24s %8d %8d %8d %8d %9d %8d %8d %8.1f %8.1f %8d %8d" $group $buffers [llength $members] \
    [dict get $kinds port] $port_buffers [dict get $kinds partition] [dict get $kinds register] $median \
    $slack_median [lindex $without $middle] $meets $meets_margin]
  lappend summary [list $group $buffers [llength $members]]
}
puts $channel ""

set columns "%-44s %-44s %7s %7s %-30s %6s %6s %6s %6s %6s %5s %5s %7s %7s %6s %3s %6s %7s"
foreach group [lsort [dict keys $groups]] {
  set members [lsort -integer -decreasing -index 1 [dict get $groups $group]]
  set half [expr {($sample + 1) / 2}]
  set middle [expr {[llength $members] / 2}]
  set picks [lrange $members 0 [expr {$half - 1}]]
  foreach member [lrange $members [expr {max($half, $middle - ($sample - $half) / 2)}] end] {
    if {[llength $picks] >= $sample} break
    lappend picks $member
  }
  puts $channel "GROUP $group"
  puts $channel [format $columns start end launch capture common skew crpr derate uncred data_d uncert lib data before hold_s n slack without]
  set texts {}
  foreach member $picks {
    set end [lindex $member 0]
    set figures [path_figures $end [lindex $member 6]]
    set before [expr {[dict get $figures data_delay] - [dict get $figures hold_share]}]
    puts $channel [format $columns \
      [string range [dict get $figures start] end-43 end] [string range [dict get $figures end] end-43 end] \
      [format %.1f [dict get $figures launch_arrival]] [format %.1f [dict get $figures capture_arrival]] \
      [string range [dict get $figures common] end-29 end] [format %.1f [dict get $figures skew]] \
      [format %.1f [dict get $figures crpr]] [format %.1f [dict get $figures derate_left]] \
      [format %.1f [dict get $figures uncredited]] \
      [format %.1f [dict get $figures data_derate]] [format %.1f [dict get $figures uncertainty]] \
      [format %.1f [dict get $figures library]] [format %.1f [dict get $figures data_delay]] \
      [format %.1f $before] [format %.1f [dict get $figures hold_share]] [dict get $figures hold_count] \
      [format %.1f [dict get $figures slack]] [format %.1f [expr {[dict get $figures slack] - [dict get $figures hold_share]}]]]
    lappend texts [dict get $figures text]
  }
  puts $channel ""
  puts $channel "WORST PATH $group"
  puts $channel [lindex $texts 0]
}
close $channel

foreach entry $summary {
  puts [format "HOLD GROUP %-24s %6d buffers on %5d pins" {*}$entry]
}
puts "hold paths: [dict size $groups] groups in $out"
