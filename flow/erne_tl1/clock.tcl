source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

open_top_corners 04_place
read_constraints $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
hook erne_tl1_cts

# Clock nets are estimated as M5, the lower half of their layers. The kit's
# single clock wire value (51 ohm/um) is near M2's and would make the tree
# slower than it routes.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# CLOCK TREES
# One tree for clk along the spine, out to the strips, the margins and the
# eight partition pins, and one for lite_clk in the north strip. Each
# partition pin is reached early by the partition's own insertion delay,
# which its routed timing view gives as clock tree paths. The buffers are
# SLVT, as in the partition, for the shorter stage delay.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# LITE_CLK LATENCY
# The tree builder does not balance the two trees, and the lite_clk tree
# comes out about 270 ps ahead of clk. The two are timed as one pair, so
# buffers go in front of the lite_clk tree, beside its root, until the mean
# arrival at its registers is within half a buffer of that of clk at the slow
# corner.
set db_block [ord::get_db_block]
set units [$db_block getDbUnitsPerMicron]
set lite_port [$db_block findBTerm lite_clk]
set lite_root [[lindex [[$lite_port getNet] getITerms] 0] getInst]
lassign [$lite_root getLocation] root_x root_y
set root_location [list [expr {double($root_x) / $units}] [expr {double($root_y) / $units}]]
set gap [expr {[mean_register_arrival clk slow] - [mean_register_arrival lite_clk slow]}]
set step 0
set stage 0
while {$gap > $step / 2} {
  insert_buffer -net [[$lite_port getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -location $root_location -buffer_name lite_clk_delay_$stage -net_name lite_clk_delay_$stage
  incr stage
  estimate_parasitics -placement
  set new_gap [expr {[mean_register_arrival clk slow] - [mean_register_arrival lite_clk slow]}]
  set step [expr {$gap - $new_gap}]
  set gap $new_gap
  if {$step <= 0} { error "a buffer in front of the lite_clk tree made it no later" }
}
puts [format "lite_clk tree: %d buffers in front, %.1f ps from clk at the slow corner" $stage $gap]
detailed_placement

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
repair_hold 8 60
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
