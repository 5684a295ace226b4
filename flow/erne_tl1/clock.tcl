source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

open_top_corners 04_place
read_constraints $flow_sdc
price_top_workload
set_routing_layers -signal $signal_layers -clock $clock_layers
hook erne_tl1_cts

# Clock nets are estimated as M5, the lower half of their layers. The kit's
# single clock wire value (51 ohm/um) is near M2's and would make the tree
# slower than it routes.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# CLOCK GATES
# The RTL's gates are RVT, and in release 1.2 the registers behind them came
# 8.8 ps later than the rest at SS. They take the SLVT flavour at the same
# size, as in the partition, so that gated branches scale with the buffers
# around them.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx2_ASAP7_75t_R"} continue
  $inst swapMaster $gate_master
  incr gates
}
puts "clock gates in SLVT: $gates"

source [file join [file dirname [info script]] trunk.tcl]
source [file join [file dirname [info script]] taps.tcl]

# LITE_CLK ROOT
# lite_clk takes the same two stages as the clk path to the north strip, a
# root at its port and a tap, both of the trunk's cell, ahead of its leaves.
set lite_port [$db_block findBTerm lite_clk]
set lite_net [$lite_port getNet]
set lite_sinks [$lite_net getITerms]
foreach iterm $lite_sinks { $iterm disconnect }
lassign [box_centre [[lindex [$lite_port getBPins] 0] getBBox]] lite_x lite_y
set lite_y [expr {($north_edge + $lite_y) / 2}]
set lite_root_net [trunk_buffer lite_clk_trunk_root [expr {$lite_x - 3.0}] $lite_y $lite_net]
lappend trunk_nets $lite_root_net
dict set taps lite [trunk_buffer lite_clk_tap [expr {$lite_x - 5.0}] $lite_y $lite_root_net]
foreach iterm $lite_sinks { $iterm connect [dict get $taps lite] }

# TRUNK ROUTING
# The trunk runs on M6 along the spine and M7 up the channel and to the
# pins, the top's own layers there, at twice the spacing. The kit's wider
# widths on M6 and M7 (0.16 um and up) need bar cuts beneath them, which the
# router does not make: it wrote such a rule's wires at the least width. The
# nets of each level are asked to keep equal lengths.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach level {clk_trunk_root clk_trunk_north {clk_trunk_(west|east)} {clk_trunk_(west|east)_taps} {clk_trunk_column[0-3]} {clk_trunk_u_bank[0-7]} lite_clk_trunk_root} {
  set names [lmap net $trunk_nets {
    set name [$net getName]
    if {![regexp "^($level)_net\$" $name]} continue
    set name
  }]
  if {![llength $names]} { error "no trunk net matches $level" }
  route_matched $names M6-M7 2.0
}

# LEAVES
# The builder takes each tap as a clock of its own, so that it builds the
# leaves, with the clock gates, from the tap and leaves the trunk standing.
# As in the partition, each tap's tree is held to 10 ps without looking at
# the data paths: left free, the gather's tap spread over 26.5 ps.
proc build_leaves {taps} {
  delete_clock [all_clocks]
  dict for {tap net} $taps {
    create_clock -name tap_$tap -period $::period [get_pins [[[$net getFirstOutput] getInst] getName]/Y]
  }
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -max_skew 10 -no_timing
  delete_clock [all_clocks]
  set ::clock_tree_built 1
  read_constraints $::flow_sdc
  estimate_parasitics -placement
}
build_leaves $taps

# TAP FEEDS
# A column's leaves that come later than the partitions even from the half's
# centre move their tap back to the spine's centre, on the root's net, whose
# loads every pin shares, and the leaves are built again.
set target [partition_target slow]
set moved 0
foreach column {0 1 2 3} {
  set net [dict get $taps column$column]
  set tap [[$net getFirstOutput] getInst]
  set half [expr {$column < 2 ? "west" : "east"}]
  set tap_arrival [clock_arrival [$tap getName]/Y clk slow]
  set leaves [expr {[mean_arrival [tap_registers $net] clk slow] - $tap_arrival}]
  puts [format "tap column%d: leaves of %.1f ps, %.1f ps from the partitions fed at the half's centre" \
    $column $leaves [expr {$target - $tap_arrival - $leaves}]]
  if {$tap_arrival + $leaves <= $target} continue
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $root_net
  set site [expr {round($kit_site_width * $units)}]
  lassign [$tap getLocation] x y
  place_trunk_cell $tap [expr {round(($centre_x * $units - [[$tap getMaster] getWidth] / 2.0) / $site) * $site}] $y
  puts "tap column$column: fed from the root's net"
  incr moved
}
# A half's tap stage whose two column taps have both moved serves nothing
# and leaves the design, so that its input no longer loads the root's net.
foreach half {west east} {
  set stage [$db_block findInst clk_trunk_${half}_taps]
  set net [[$stage findITerm Y] getNet]
  if {[llength [$net getITerms]] > 1} continue
  set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $net]
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
  puts "clk_trunk_${half}_taps: no load, removed"
}
if {$moved} {
  estimate_parasitics -placement
  build_leaves $taps
}

# TAP DELAYS
# Each tap gets delay stages while they bring the worse of the two corners
# nearer to the partitions' mean register arrival.
foreach bank $bank_instances {
  puts [format "trunk: %s/clk at %.1f ps (slow), %.1f ps (fast)" $bank [clock_arrival $bank/clk clk slow] [clock_arrival $bank/clk clk fast]]
}
dict for {tap net} $taps {
  if {$tap eq "lite"} { set clk_reference [clk_tap_registers] }
  set registers [tap_registers $net]
  set driver [[$net getFirstOutput] getInst]
  set gap [tap_gap $tap $registers]
  set stage 0
  while {[lindex $gap 0] > 0} {
    add_tap_stage $driver ${tap}_tap_delay_$stage
    estimate_parasitics -placement
    set new_gap [tap_gap $tap $registers]
    if {[lindex $new_gap 0] >= [lindex $gap 0]} { error "a delay stage at tap $tap made it no later" }
    if {[lindex $new_gap 2] >= [lindex $gap 2]} {
      remove_tap_stage $driver
      estimate_parasitics -placement
      break
    }
    set gap $new_gap
    incr stage
  }
  puts [format "tap %s: %d registers, %d delay stages, %+.1f ps from the partitions at the slow corner, %+.1f at the fast" \
    $tap [llength $registers] $stage {*}[lrange $gap 0 1]]
}
set trunk_cells [lmap inst [$db_block getInsts] {
  if {![regexp {_trunk_|_tap} [$inst getName]]} continue
  set inst
}]
foreach inst $trunk_cells { set_dont_touch [get_cells [$inst getName]] }
foreach net $trunk_nets { set_dont_touch [get_nets [$net getName]] }
detailed_placement
foreach inst $trunk_cells { $inst setPlacementStatus LOCKED }

# SCAN CHAINS BY CLOCK LEAF
set lite_flops [clock_flops lite_clk]
set lite_names [lmap flop $lite_flops { $flop getName }]
set clk_flops [lmap flop [scan_flops] {
  if {[$flop getName] in $lite_names} continue
  set flop
}]
lassign [scan_restitch $clk_flops [chain_ports scan_in $clk_chains] [chain_ports scan_out $clk_chains]] clk_lengths clk_removed
lassign [scan_restitch $lite_flops [chain_ports scan_in $lite_chains] [chain_ports scan_out $lite_chains]] lite_lengths lite_removed
puts "scan chains by clock leaf: clk $clk_lengths, lite_clk $lite_lengths, [expr {$clk_removed + $lite_removed}] idle buffers removed"
estimate_parasitics -placement
report_clock_figures 05_cts.tree

# PORT BUDGETS
# The port delays count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement

# TIMING
repair_timing -setup
# Hold gets 8 ps in hand: sign-off takes another register near the mean
# clock arrival as the reference of the port budgets, and read the input
# ports' hold up to 5 ps worse than the flow in release 1.1's first runs.
repair_missed_hold 8 60
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_clock_figures 05_cts

# CHECKS
check_top_constraints [file join $build_dir reports 05_cts.check_setup.rpt]
check_macros 0.001
check_supplies {VDD VSS}

save_stage 05_cts
