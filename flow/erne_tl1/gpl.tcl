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

# SPARE CELLS
# Groups of 14 cells, about 1% of the top's own cells, along the top's
# standard-cell area: the south strip, the spine and the north strip, which
# lie below, between and above the two rows of partitions. An aim of 35
# groups gives twelve in each. The channels and edge margins are kept out by
# their region, and so are the through-bus slices of the spine.
set db_block [ord::get_db_block]
set units [expr {double([$db_block getDbUnitsPerMicron])}]
set core [$db_block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / $units} }] \
  core_left core_bottom core_right core_top
set bank_boxes [lmap name $bank_instances { [$db_block findInst $name] getBBox }]
set bank_bottom [expr {[tcl::mathfunc::min {*}[lmap box $bank_boxes { $box yMin }]] / $units}]
set bank_top [expr {[tcl::mathfunc::max {*}[lmap box $bank_boxes { $box yMax }]] / $units}]
set spine_bottom [expr {[tcl::mathfunc::min {*}[lmap box $bank_boxes { $box yMax }]] / $units}]
set spine_top [expr {[tcl::mathfunc::max {*}[lmap box $bank_boxes { $box yMin }]] / $units}]
place_spares [list \
  [list $core_left $core_bottom $core_right $bank_bottom] \
  [list $core_left $spine_bottom $core_right $spine_top] \
  [list $core_left $bank_top $core_right $core_top]] 35
detailed_placement
lock_spares [file join $build_dir reports 03_gpl.spares.rpt]
global_connect

# CHECKS
check_constraints [file join $build_dir reports 03_gpl.check_setup.rpt]
check_macros 0.001
check_supplies {VDD VSS} fixed

save_stage 03_gpl
