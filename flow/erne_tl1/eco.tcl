source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

open_top_corners 06_route
set ::clock_tree_built 1
read_constraints $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
load_extraction_rules $extraction_rules
hook erne_tl1_eco
set reports [file join $build_dir reports]

# TIMING ON EXTRACTED WIRES
# scan_en is held by case analysis in both modes, which hides its buffer tree
# from the slew and load limits that sign-off holds it to, and from hold.
# Through the round the case analysis is lifted, so that its tree is checked
# and repaired for limits and hold. Its setup is left out here, since scan_en
# changes only in shift, at the 10 ns period, where the flat timing check
# times it; hold does not depend on the period. The constraints are read
# again before the checks.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Its hold is repaired as if scan_en could change 30 ps before the mean
# clock arrival, since its tree has microseconds of setup in hand; that keeps
# the +27.3 ps that its ends had at FF in release 1.0, where repair left them
# at +0.1 ps with the port's minimum of 0.
set_input_delay {*}[at_mean_arrival clk] -min -30 [get_ports scan_en]

# Sign-off's extraction put a few slews up to 9% above the flow's (335 ps
# against 308 on one net), so the round holds slews to 90% of the cells'
# 320 ps limit.
set_max_transition 288 [current_design]

# CLOCK TAPS ON EXTRACTED WIRES
# The taps were delayed at the clock stage on estimated wires. Here each tap
# gets the count of delay stages that brings the worse of the two corners
# nearest its target on the routed stage's wires as sign-off extracts them
# (extract.tcl), and the changed nets are routed again. The layout tool's own
# extraction reads the trunk's long wires faster than sign-off, so taps aimed
# on it come out late. A stage's delay is read from the stage nearest the
# tap, or from the tap itself where there is none. A smaller buffer in front
# of the tap took longer than a BUFx12 (23.7 ps at SS). lite_clk's tap, whose
# offset from the top's clk registers is a goal of its own, is also tried as
# a BUFx16f, which drives its leaves some picoseconds sooner, and the size
# and count whose worse corner comes nearest the target are kept. The clk
# taps keep their size: an earlier south tap moved the top's mean, and with
# it the port budgets, against the AXI4 inputs.
source [file join [file dirname [info script]] taps.tcl]
read_spef -corner slow [stage_path 06_route .spef]
read_spef -corner fast [stage_path 06_route .spef]
set clk_reference [clk_tap_registers]
set edits {}
set resized {}
dict for {tap inst} [taps] {
  set clock [tap_clock $tap]
  set registers [tap_registers [[$inst findITerm Y] getNet]]
  set stages [tap_stages $inst]
  set measured [expr {[llength $stages] ? [lindex $stages 0] : $inst}]
  foreach corner {slow fast} {
    set step($corner) [expr {[clock_arrival [$measured getName]/Y $clock $corner] - [clock_arrival [$measured getName]/A $clock $corner]}]
  }
  set size [[$inst getMaster] getName]
  set gap [tap_gap $tap $registers]
  set best 0
  set best_size $size
  set best_gap [lindex $gap 2]
  unset_dont_touch [get_cells [$inst getName]]
  set sizes [expr {$tap eq "lite" ? [list $trunk_cell BUFx16f_ASAP7_75t_SL] : [list $size]}]
  foreach candidate $sizes {
    if {$candidate ne $size} {
      replace_cell [$inst getName] $candidate
    }
    set trial [tap_gap $tap $registers]
    for {set count [expr {-[llength $stages]}]} {$count <= 4} {incr count} {
      set worse [expr {max(abs([lindex $trial 0] - $count * $step(slow)), abs([lindex $trial 1] - $count * $step(fast)))}]
      if {$worse < $best_gap - 1.0} {
        set best $count
        set best_size $candidate
        set best_gap $worse
      }
    }
  }
  replace_cell [$inst getName] $size
  set_dont_touch [get_cells [$inst getName]]
  puts [format "ECO: tap %s %+.1f ps (slow) %+.1f ps (fast) from its target, %d stages, a stage %.1f ps; %+d stages, %s" \
    $tap {*}[lrange $gap 0 1] [llength $stages] $step(slow) $best $best_size]
  if {$best || $best_size ne $size} { lappend edits $inst $best }
  if {$best_size ne $size} { dict set resized $inst $best_size }
}
if {[llength $edits]} {
  set db_block [ord::get_db_block]
  set filler_masters {}
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} { dict set filler_masters [$master getName] 1 }
  }
  remove_fillers
  global_route -start_incremental
  set touched {}
  set added {}
  set relocked {}
  foreach {inst count} $edits {
    foreach cell [concat [list $inst] [tap_stages $inst]] {
      unset_dont_touch [get_cells [$cell getName]]
      unset_dont_touch [get_nets [[[$cell findITerm A] getNet] getName]]
    }
    if {[dict exists $resized $inst]} {
      replace_cell [$inst getName] [dict get $resized $inst]
      $inst setPlacementStatus PLACED
      unset_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
      lappend touched [[$inst findITerm Y] getNet]
    }
    for {set index 0} {$index < abs($count)} {incr index} {
      if {$count > 0} {
        add_tap_stage $inst [string map {clk_tap_ "" lite_clk_tap lite} [$inst getName]]_tap_delay_eco$index
      } else {
        remove_tap_stage $inst
      }
    }
    foreach cell [concat [list $inst] [tap_stages $inst]] {
      lappend touched [[$cell findITerm A] getNet]
    }
  }
  foreach inst [$db_block getInsts] {
    if {[string match *_tap_delay_eco* [$inst getName]] || [dict exists $resized $inst]} { lappend added $inst; continue }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend relocked $inst
    }
  }
  detailed_placement
  foreach inst $relocked { $inst setPlacementStatus PLACED }
  foreach inst $added { $inst setPlacementStatus LOCKED }
  foreach inst [$db_block getInsts] {
    if {![regexp {_trunk_|_tap} [$inst getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$net in $touched || ($driver ne "NULL" && [$driver getInst] in $added)} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  foreach net $touched { set_dont_touch [get_nets [$net getName]] }
  global_route -end_incremental
  detailed_route -top_routing_layer [lindex [split $signal_layers -] end] \
    -output_drc [file join $reports 07_eco.taps.drc.rpt]
  filler_placement [dict keys $filler_masters]
  global_connect
}
# The repair below reads the layout tool's own extraction.
extract_wires
dict for {tap inst} [taps] {
  set gap [tap_gap $tap [tap_registers [[$inst findITerm Y] getNet]]]
  puts [format "ECO: tap %s now %+.1f ps (slow) %+.1f ps (fast) from its target on the tool's extraction, %d stages" \
    $tap {*}[lrange $gap 0 1] [llength [tap_stages $inst]]]
}
# HOLD MARGINS
# Hold is held to 12 ps at FF on extracted wires, the outputs' hold to 8 ps
# more, the functional inputs' to 12 ps more and that of paths between
# lite_clk and clk to 10 ps more. Sign-off reads hold below the flow where
# its reference register for the port budgets, or its parasitics, differ
# from the flow's. At 9 ps it read a quad input at +5.1 ps. At 12 ps it read
# a lite_clk to clk path at +5.2 ps: lite_clk's branch is mostly cells and
# clk's mostly wire, and at FF sign-off's parasitics put the two further
# apart than the flow's extraction. With the pair's 10 ps and 6 ps more on
# the inputs, it read the AXI4 read port's ready input at +6.0 ps, 12 ps
# below the flow. Flat timing takes the reference register from all
# registers, which at FF sit up to 7 ps after the top's own: there the south
# strip's quad outputs read 33 ps below sign-off's top run. The constraints
# are read again before the checks.
set hold_margin 12

# SETUP MARGIN
# The round repairs setup as if the clocks had 40 ps more uncertainty, so
# that every path under +40 ps at the 0.909 ns period counts as a miss: the
# top's goal at 1.1 GHz is +35 ps at sign-off, and the flow read the AXI4
# read port's ready input into the miss arbiter at +32.8 ps.
set_clock_uncertainty -setup 70 [all_clocks]
set_clock_uncertainty -hold 18 -from [get_clocks lite_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 18 -from [get_clocks clk] -to [get_clocks lite_clk]
set functional_core_inputs [get_ports {quad_* m_axi_* ldst_in*} -filter "direction == input"]
set_input_delay {*}[at_mean_arrival clk] -min -12 $functional_core_inputs
set_input_delay {*}[at_mean_arrival lite_clk] -min -12 [get_ports s_axil_* -filter "direction == input"]
set lite_outputs [get_ports s_axil_* -filter "direction == output"]
set core_outputs [lmap port [all_outputs] { if {$port in $lite_outputs} continue; set port }]
set_output_delay {*}[at_mean_arrival clk] -min -8 $core_outputs
set_output_delay {*}[at_mean_arrival lite_clk] -min -8 $lite_outputs
set misses {}
set slack [worst_slack -min -scene fast]
if {$slack >= 0 && $slack < $hold_margin} { lappend misses "fast min [format %.1f $slack] ps under $hold_margin ps" }
foreach corner {slow fast} {
  foreach side {max min} {
    set slack [worst_slack -$side -scene $corner]
    if {$slack < 0} { lappend misses "$corner $side [format %.1f $slack] ps" }
  }
}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
if {[string trim $limits] ne ""} { lappend misses "slew, capacitance or fanout limits" }

# REPAIR ROUND
# Only what the routed database misses is repaired. New cells need room in
# the rows, so the fillers come out first and go back in after.
if {[llength $misses]} {
  puts "ECO: repairing [join $misses {, }]"
  set filler_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} { dict set filler_masters [$master getName] 1 }
  }
  remove_fillers
  repair_routed_missed $hold_margin 60 [file join $reports 07_eco.drc.rpt]
  filler_placement [dict keys $filler_masters]
  global_connect
} else {
  puts "ECO: no violation, the routed database passes through unchanged"
}

# The router can leave a net's wire closed on itself in a ring, which the
# wiring check counts as a fault; the rings are opened here, as after the
# route.
set left [mend_routes]
if {$left} { error "$left routing markers left after the ECO's routes" }

# CHECKS
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
# What is left goes to the log and on to sign-off, which judges it.
if {[string trim $limits] ne ""} { puts "ECO: limits still broken after the round:\n$limits" }
read_constraints $flow_sdc
check_placement -verbose
check_routes [file join $reports 07_eco.drc.rpt]
set markers [count_markers [file join $reports 07_eco.drc.rpt]]
if {$markers} { error "$markers routing violations, see $reports/07_eco.drc.rpt" }
set faults [wiring_faults]
if {$faults} { error "$faults wiring faults" }
set antennas [check_antennas -report_file [file join $reports 07_eco.antenna.rpt]]
if {$antennas} { error "$antennas antenna violations, see $reports/07_eco.antenna.rpt" }
check_top_constraints [file join $reports 07_eco.check_setup.rpt]
check_macros 0.001
check_supplies {VDD VSS}

save_routed 07_eco
