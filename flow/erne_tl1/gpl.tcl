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

# A flop belongs to the clock whose port reaches its clock pin through
# buffers, inverters and clock gates.
proc clock_flops {port} {
  set block [ord::get_db_block]
  set flops {}
  set front [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set inputs [llength [lmap mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        set mterm
      }]]
      if {$pin eq "CLK" && [$master findMTerm SI] ne "NULL"} {
        lappend flops $inst
      } elseif {$pin eq "CLK" && [$master findMTerm GCLK] ne "NULL"} {
        lappend front [[$inst findITerm GCLK] getNet]
      } elseif {$pin eq "A" && $inputs == 1 && [$inst findITerm Y] ne "NULL"} {
        lappend front [[$inst findITerm Y] getNet]
      }
    }
  }
  return $flops
}
set lite_flops [clock_flops lite_clk]
set lite_names [lmap flop $lite_flops { $flop getName }]
set clk_flops [lmap flop [scan_flops] {
  if {[$flop getName] in $lite_names} continue
  set flop
}]
proc chain_ports {direction chains} {
  lmap chain $chains { format %s\[%d\] $direction $chain }
}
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
