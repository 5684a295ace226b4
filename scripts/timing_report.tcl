source [file join [file dirname [info script]] timing_session.tcl]

set mode $::env(TIMING_MODE)
set sdc $::env(TIMING_SDC)
set report_file $::env(TIMING_REPORT)
set table_file $::env(TIMING_TABLE)
set standalone [expr {[info exists ::env(TIMING_STANDALONE)] && $::env(TIMING_STANDALONE)}]
set paths_per_group 3
if {![file exists $sdc]} { give_up "missing constraints $sdc" }

# CONSTRAINTS
# The port budgets follow the built trees, as in sign-off. Constraints for a
# chip team must stand alone, so they must not define the budget procedures.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$standalone && [llength [info procs at_mean_arrival]]} {
  give_up "$sdc defines at_mean_arrival, so it does not stand alone"
}

# A grade's session must time clk at the grade's period, whether the
# constraints take it as a variable or, resolved, as a number.
if {$grade_period ne ""} {
  set clock_period [get_property [get_clocks clk] period]
  if {abs($clock_period - $grade_period) > 0.01} {
    give_up "$sdc sets clk to $clock_period ps, not to the grade's $grade_period ps"
  }
}
set clock_periods [lmap clock [all_clocks] { format "%s %g ps" [get_name $clock] [get_property $clock period] }]

# Recovery and removal at the asynchronous resets, and clocks gated by plain
# gates, are checked as in sign-off.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PORT GROUPS
# A port goes to the first group that matches it. Clock ports are left out.
set port_groups {
  erne_tl1 {
    quad {quad_*}
    axi4 {m_axi_*}
    axi4_lite {s_axil_*}
    through_bus {ldst_*}
    scan {scan_*}
    reset {rst_n lite_rst_n}
  }
  tl1_bank {
    scan {scan_*}
    boundary {*}
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set grouped {}
set group_inputs {}
set group_outputs {}
foreach {group patterns} [dict get $port_groups $design] {
  dict set group_inputs $group {}
  dict set group_outputs $group {}
  foreach port [get_ports $patterns] {
    if {[dict exists $grouped $port] || [get_full_name $port] in $clock_ports} continue
    dict set grouped $port $group
    if {[get_property $port direction] eq "input"} {
      dict lappend group_inputs $group $port
    } else {
      dict lappend group_outputs $group $port
    }
  }
}
foreach port [all_inputs] {
  if {![dict exists $grouped $port] && [get_full_name $port] ni $clock_ports} {
    give_up "input [get_full_name $port] is in no group"
  }
}
foreach port [all_outputs] {
  if {![dict exists $grouped $port]} { give_up "output [get_full_name $port] is in no group" }
}

# Paths that enter or leave the partitions. At the top a partition is a cell
# whose inputs end paths; in the flat netlist its pins lie on them.
set partition_in {}
set partition_out {}
if {$design eq "erne_tl1"} {
  set partitions [get_cells * -filter "ref_name == tl1_bank"]
  if {![llength $partitions]} { give_up "the top holds no tl1_bank" }
  foreach pin [get_pins -of_objects $partitions] {
    if {[get_property $pin direction] eq "output"} {
      lappend partition_out $pin
    } elseif {![llength [get_property $pin clocks]]} {
      lappend partition_in $pin
    }
  }
}

# SLACK BY ENDPOINT
# {clock {endpoint slack}}, the worst path to each endpoint per capture clock.
proc endpoint_slacks {side args} {
  set found {}
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint {*}$args]
  foreach end $ends {
    set clock [get_property $end endpoint_clock]
    set clock [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $found $clock $pin] || $slack < [dict get $found $clock $pin]} {
      dict set found $clock $pin $slack
    }
  }
  return $found
}

proc merge {args} {
  set merged {}
  foreach found $args {
    dict for {clock pins} $found {
      dict for {pin slack} $pins {
        if {![dict exists $merged $clock $pin] || $slack < [dict get $merged $clock $pin]} {
          dict set merged $clock $pin $slack
        }
      }
    }
  }
  return $merged
}

# {worst total failing endpoints} over the endpoints, each at its worst clock.
proc tally {found} {
  set worst {}
  dict for {clock pins} $found {
    dict for {pin slack} $pins {
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} { dict set worst $pin $slack }
    }
  }
  if {![dict size $worst]} { return {- 0.0 0 0} }
  set slacks [dict values $worst]
  set total 0.0
  set failing 0
  foreach slack $slacks {
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  list [tcl::mathfunc::min {*}$slacks] $total $failing [llength $slacks]
}

# Each tally goes to the table and to the report.
set rows {}
proc row {side scope name found} {
  lassign [tally $found] worst total failing count
  lappend ::rows [list $::level $::mode $::corner $side $scope $name $worst $total $failing $count]
}

proc group_args {group} {
  set queries {}
  if {$group eq "partition"} {
    if {$::level eq "flat"} {
      lappend queries [list -through $::partition_in]
    } else {
      lappend queries [list -to $::partition_in]
    }
    lappend queries [list -through $::partition_out]
  } else {
    set inputs [dict get $::group_inputs $group]
    set outputs [dict get $::group_outputs $group]
    if {[llength $inputs]} { lappend queries [list -from $inputs] }
    if {[llength $outputs]} { lappend queries [list -to $outputs] }
  }
  return $queries
}

set groups [dict keys [dict get $port_groups $design]]
if {$design eq "erne_tl1"} { lappend groups partition }
foreach side {max min} {
  set label [dict get {max setup min hold} $side]
  set all [endpoint_slacks $side]
  row $label all all $all
  foreach clock [lsort [dict keys $all]] {
    row $label clock $clock [dict create $clock [dict get $all $clock]]
  }
  foreach group $groups {
    set found {}
    foreach query [group_args $group] {
      set found [merge $found [endpoint_slacks $side {*}$query]]
    }
    row $label group $group $found
  }
}

# UNCONSTRAINED ENDPOINTS
# An input that drives nothing counts as an endpoint to the timer, although
# no path ends there; such inputs are listed apart.
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
set count 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count
set named {}
foreach line [split $text \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} { lappend named $name }
}
if {[llength $named] != $count} {
  give_up "the check of unconstrained endpoints counts $count and names [llength $named]"
}
set unread {}
set unconstrained {}
foreach name $named {
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input" && ![loaded $name]} {
    lappend unread $name
  } else {
    lappend unconstrained $name
  }
}

# TABLE
set table [open $table_file w]
puts $table [join {level mode corner check scope name wns_ps tns_ps failing endpoints} \t]
foreach row $rows {
  puts $table [join $row \t]
}
close $table

# REPORT
proc ps {value} {
  if {$value eq "-"} { return - }
  format %+.1f $value
}

set report [open $report_file w]
puts $report "Timing of $level, mode $mode, corner $corner"
puts $report ""
puts $report "Constraints: $sdc"
puts $report "Clocks: [join $clock_periods {, }]"
puts $report "Netlists: [join $netlists {, }]"
if {$level eq "flat"} {
  puts $report "Parasitics: $top_spef, and $bank_spef in each partition copy"
} else {
  puts $report "Parasitics: $top_spef"
}
if {[llength $partition_libs]} { puts $report "Partition view: [join $partition_libs {, }]" }
puts $report [format "Drivers with loads but no parasitics: %d of %d%s" [llength $bare] $drivers \
  [expr {[llength $bare] ? " ([join [lrange $bare 0 4] {, }])" : ""}]]
puts $report "Times in ps. TNS sums the worst slack of each failing endpoint."
foreach {scope title} {all "ALL ENDPOINTS" clock "BY CAPTURE CLOCK" group "BY PORT GROUP"} {
  puts $report ""
  puts $report $title
  puts $report [format "%-7s %-12s %10s %10s %8s %10s" check name WNS TNS failing endpoints]
  foreach row $rows {
    lassign $row - - - side row_scope name worst total failing count
    if {$row_scope ne $scope} continue
    puts $report [format "%-7s %-12s %10s %10s %8d %10d" $side $name [ps $worst] [ps $total] $failing $count]
  }
}
puts $report ""
puts $report "PORT GROUPS"
foreach group $groups {
  if {$group eq "partition"} {
    puts $report [format "%-12s paths into the %d data inputs and out of the %d outputs of the partition copies" \
      $group [llength $partition_in] [llength $partition_out]]
  } else {
    puts $report [format "%-12s %s, %d inputs and %d outputs" $group [dict get $port_groups $design $group] \
      [llength [dict get $group_inputs $group]] [llength [dict get $group_outputs $group]]]
  }
}
puts $report ""
puts $report "UNCONSTRAINED ENDPOINTS"
puts $report [expr {[llength $unconstrained] ? [join $unconstrained \n] : "none"}]
puts $report ""
puts $report "INPUTS THAT DRIVE NOTHING"
puts $report [expr {[llength $unread] ? [join $unread " "] : "none"}]
close $report

# WORST PATHS
set fields {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
foreach side {max min} {
  set label [dict get {max setup min hold} $side]
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count $paths_per_group -endpoint_path_count 1 \
      -unique_paths_to_endpoint -sort_by_slack {*}$fields
  }
  set report [open $report_file a]
  puts $report "\nWORST PATHS, $label, by capture clock\n"
  puts $report $text
  close $report
  foreach group $groups {
    foreach query [group_args $group] {
      with_output_to_variable text {
        report_checks -path_delay $side {*}$query -group_path_count $paths_per_group -endpoint_path_count 1 \
          -unique_paths_to_endpoint -sort_by_slack {*}$fields
      }
      set report [open $report_file a]
      set way [dict get {-from from -to to -through through} [lindex $query 0]]
      set kind [expr {$group eq "partition" ? "partition pins" : "ports"}]
      puts $report "\nWORST PATHS, $label, group $group, $way [llength [lindex $query 1]] $kind\n"
      puts $report [expr {[string trim $text] eq "" ? "No paths." : $text}]
      close $report
    }
  }
}

# VERDICT
foreach row $rows {
  lassign $row - - - side scope name worst total failing count
  if {$scope ne "all"} continue
  puts [format "TIMING %-8s %-5s %s %-5s WNS %8s ps  TNS %9s ps  failing %d" \
    $level $mode $corner $side [ps $worst] [ps $total] $failing]
}
if {[llength $unread]} { puts "NOTE [llength $unread] inputs drive nothing: [lrange $unread 0 4] ..." }
if {[llength $unconstrained]} {
  puts "FAULT [llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
  puts "TIMING FAILED"
  exit 1
}
puts "TIMING PASSED"
