proc read_kit_layouts {} {
  global kit_tech_lef
  read_lef $kit_tech_lef
  foreach lef [concat [kit_cell_lefs] [kit_macro_lefs]] { read_lef $lef }
}

proc read_kit_timing {corner} {
  foreach lib [concat [kit_cell_libs $corner] [kit_macro_libs]] { read_liberty $lib }
  set_dont_use $::kit_dont_use
  unset_dont_use $::kit_layout_cells
}

proc read_kit_parasitics {} {
  source [file join $::kit_dir setRC.tcl]
}

# Settings of one tool live in tools/ and are sourced here by the stage's name.
proc hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} return
  set file [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $file]} { uplevel #0 [list source $file] }
}

proc stage_path {stage suffix} {
  file join $::build_dir $stage$suffix
}

proc open_stage {stage {corner SS}} {
  read_kit_timing $corner
  read_db [stage_path $stage .odb]
  read_kit_parasitics
  hook open_stage
}

proc save_stage {stage} {
  write_db [stage_path $stage .odb]
  write_def [stage_path $stage .def]
  write_verilog -remove_cells [list $::kit_tap_cell] [stage_path $stage .v]
  report_stage $stage
}

# CONSTRAINTS
# Every query of the SDC must find something, so a constraint that has lost its
# object fails the run instead of vanishing with a warning.
proc read_constraints {files} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::constraint_misses {}
  foreach query $queries {
    rename $query ::constraint_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [::constraint_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} { lappend ::constraint_misses "QUERY $args" }
      return $found
    }]
  }
  set failed [catch {
    foreach file $files { read_sdc $file }
  } message]
  foreach query $queries {
    rename $query {}
    rename ::constraint_$query $query
  }
  if {$failed} { error $message }
  if {[llength $::constraint_misses]} {
    error "constraints that match nothing: [join $::constraint_misses {; }]"
  }
}

# Every endpoint must be timed. The spare flops alone are let through: their
# clock and data are tied low, so the timer lists them as unclocked and
# unconstrained.
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set faults {}
  set category ""
  set listed 0
  foreach line [concat $lines [list "Warning: end"]] {
    if {[regexp {^Warning: (.*)$} $line -> next]} {
      if {$category ne "" && !$listed} { lappend faults $category }
      set category $next
      set listed 0
      continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    incr listed
    if {[spare_pin $name]} continue
    lappend faults "$category: $name"
  }
  if {[llength $faults]} {
    error "timing setup is not clean, see $report: [lrange $faults 0 4]"
  }
}

# REPORTS
proc design_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set placed 0
  set slvt 0
  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    incr cells
    if {[$inst isPlaced]} { incr placed }
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  dict create \
    cells $cells \
    spare_cells [check_spares] \
    placed [expr {$placed == $cells}] \
    slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 0}] \
    cell_area_um2 [expr {$cell_area / $units}] \
    util_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    density_pct [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
}

proc report_stage {stage} {
  set reports [file join $::build_dir reports]
  file mkdir $reports
  set figures [design_figures]
  if {[llength [all_clocks]] && [dict get $figures placed]} {
    estimate_parasitics -placement
    dict set figures wns_ps [worst_slack -max]
    dict set figures tns_ps [total_negative_slack -max]
    dict set figures hold_ps [worst_slack -min]
    report_checks -path_delay max -group_path_count 20 -fields {slew cap input fanout} \
      -digits 1 > [file join $reports $stage.setup.rpt]
    report_checks -path_delay min -group_path_count 5 -digits 1 > [file join $reports $stage.hold.rpt]
  }
  report_design_area > [file join $reports $stage.area.rpt]
  set line "[clock format [clock seconds] -format %Y-%m-%dT%H:%M:%S] $::block $stage"
  dict unset figures placed
  dict for {name value} $figures {
    append line " $name=[expr {[string is integer $value] ? $value : [format %.1f $value]}]"
  }
  set log [open [file join $::build_dir .. runs.log] a]
  puts $log $line
  close $log
  set summary [open [file join $reports $stage.summary] w]
  puts $summary $line
  close $summary
  puts $line
}

# TOOL COMMANDS
# Loading the extraction rules, extraction for timing, the route check, the
# wiring check, the mending of a routed layout, the repair of a routed
# database, hold repair of the failing ends alone and nets held to layers and
# matched lengths, and steps that price a workload's power, have no OpenROAD
# command. Hold repair pads only the ends
# that miss its margin: the tool's default also pads ends that meet it
# narrowly, which after the partition's global routing gave 407 hold buffers
# for 48 failing ends. The flow calls them by the names below, which the tool's own file
# in the hooks folder defines; without that file each of them stops the run.
set extraction_rules [file join $kit_dir rcx_patterns.rules]
foreach command {load_extraction_rules extract_wires check_routes mend_routes wiring_faults repair_routed route_matched repair_missed_hold repair_routed_missed price_workload} {
  proc $command {args} [list error "$command has no definition: FLOW_HOOKS must name the hooks folder of the layout tool"]
}
hook commands
