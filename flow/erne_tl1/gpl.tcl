source [file join [file dirname [info script]] setup.tcl]

open_top_stage 02_pdn
read_constraints $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
hook gpl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# The top's own flops, stitched by place: four chains on clk and one on
# lite_clk, each from its scan_in to its scan_out on the south edge.
set lite_flops [clock_flops lite_clk]
set lite_names [lmap flop $lite_flops { $flop getName }]
set clk_flops [lmap flop [scan_flops] {
  if {[$flop getName] in $lite_names} continue
  set flop
}]
set clk_lengths [scan_stitch $clk_flops [chain_ports scan_in $clk_chains] [chain_ports scan_out $clk_chains]]
set lite_lengths [scan_stitch $lite_flops [chain_ports scan_in $lite_chains] [chain_ports scan_out $lite_chains]]
puts "scan chains: clk $clk_lengths, lite_clk $lite_lengths"
global_connect

# Timing-driven placement again, now with the chains.
global_placement -timing_driven -incremental -density $place_density

# CHECKS
check_constraints [file join $build_dir reports 03_gpl.check_setup.rpt]
check_macros 0.001
check_supplies {VDD VSS} fixed

save_stage 03_gpl
