source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# HOLD ON SIGN-OFF'S WIRES
# The ECO stage repairs on the layout tool's own extraction, which reads the
# top's clock earlier at FF than sign-off does (extract.tcl), and so hold
# better. This stage reads the ECO stage's wires as sign-off extracts them, and pads
# with the kit's delay cells, at their load pins, the ends that fall under
# the margin at FF. Only the padded nets are routed again.
open_top_corners 07_eco
set ::clock_tree_built 1
read_constraints $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
load_extraction_rules $extraction_rules
hook erne_tl1_eco
set reports [file join $build_dir reports]
read_spef -corner slow [stage_path 07_eco .spef]
read_spef -corner fast [stage_path 07_eco .spef]

# MARGIN
# The top's goal is +6.8 ps at FF. The pads' own wires, routed after the
# check, and small moves of the router's take the rest of the 10 ps. Setup
# keeps 60 ps at the 0.909 ns period, as in the ECO stage.
set hold_margin 10
set setup_margin 60

proc hold_ends {margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [format "%s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $ends
}

set ends [hold_ends $hold_margin]
puts "HOLD: [llength $ends] ends under $hold_margin ps at FF on sign-off's wires; worst fast min [format %.1f [worst_slack -min -scene fast]] ps, slow max [format %.1f [worst_slack -max -scene slow]] ps"
foreach end $ends { puts "HOLD: end $end" }

if {[llength $ends]} {
  set db_block [ord::get_db_block]
  set filler_masters {}
  set masters [dict create]
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} { dict set filler_masters [$master getName] 1 }
  }
  remove_fillers
  foreach inst [$db_block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  global_route -start_incremental
  repair_missed_hold $hold_margin $setup_margin

  # New and resized cells move; every other cell stays where it is.
  set added {}
  set changed {}
  set relocked {}
  foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend added $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend relocked $inst
    }
  }
  puts "HOLD: [llength $added] cells added, [llength $changed] resized"
  detailed_placement
  foreach inst $relocked { $inst setPlacementStatus PLACED }
  set nets {}
  foreach inst [concat $added $changed] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -top_routing_layer [lindex [split $signal_layers -] end] \
    -output_drc [file join $reports 08_hold.drc.rpt]
  filler_placement [dict keys $filler_masters]
  global_connect
} else {
  puts "HOLD: no end under the margin, the ECO stage's database passes through unchanged"
}

# Rings that the routes may close are opened, as after the route.
set left [mend_routes]
if {$left} { error "$left routing markers left after the hold stage's routes" }

# CHECKS
read_constraints $flow_sdc
check_placement -verbose
check_routes [file join $reports 08_hold.drc.rpt]
set markers [count_markers [file join $reports 08_hold.drc.rpt]]
if {$markers} { error "$markers routing violations, see $reports/08_hold.drc.rpt" }
set faults [wiring_faults]
if {$faults} { error "$faults wiring faults" }
set antennas [check_antennas -report_file [file join $reports 08_hold.antenna.rpt]]
if {$antennas} { error "$antennas antenna violations, see $reports/08_hold.antenna.rpt" }
check_top_constraints [file join $reports 08_hold.check_setup.rpt]
check_macros 0.001
check_supplies {VDD VSS}

save_routed 08_hold
