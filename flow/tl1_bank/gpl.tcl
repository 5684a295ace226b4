source [file join [file dirname [info script]] setup.tcl]

open_stage 02_pdn
read_constraints $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
hook gpl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Stitched by place, four chains from scan_in to scan_out at the south edge.
set lengths [scan_stitch [scan_flops] [ports_matching scan_in*] [ports_matching scan_out*]]
puts "scan chains: $lengths"
global_connect

# SPARE CELLS
# Groups of 14 cells, about 1% of the partition's cells, on a grid over the
# core clear of the RAMs: an aim of ten groups gives twelve on the free area.
# They are legalised with the rest and locked there, so that no later stage
# moves them.
place_spares [list [list $core_left $core_bottom $core_right $core_top]] 10
detailed_placement
lock_spares [file join $build_dir reports 03_gpl.spares.rpt]
global_connect

# CHECKS
check_constraints [file join $build_dir reports 03_gpl.check_setup.rpt]
check_macros
check_supplies {VDD VSS} fixed

save_stage 03_gpl
