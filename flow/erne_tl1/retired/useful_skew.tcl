# USEFUL SKEW FOR THE GATHER'S READ SCHEDULING REGISTERS
# Not part of the build. This block stood in clock.tcl after the taps' delay
# stages and runs there at commit 565327f, whose placement needed it; the
# strip regions of the global placement close the same paths without it.
# It reads clock.tcl's session (db_block and the procs of taps.tcl).

# The gather's read scheduling registers end the top's longest paths, which
# come from the scoreboard's done registers and run twice through the middle
# channel where the scoreboard has spilled into the north strip. Every path
# that these registers start has over 150 ps in hand at 909 ps. Each leaf
# net's share of their clock pins gets two SLVT BUFx4 of its own, some 48 ps
# at SS; the clock figures give them a row of their own.
set skew_cells [get_cells {u_gather.rb_read_valid* u_gather.rb_read_pixel* u_gather.release_allowed*
  u_gather.stage_last_q* u_gather.stage_mask_q* u_gather.sched_* u_gather.reads_left_q* u_gather.read_index_q*}]
set skew_pins {}
set skew_leaves {}
foreach pin [get_pins -of_objects $skew_cells -filter "name == CLK"] {
  lappend skew_pins [get_full_name $pin]
  dict lappend skew_leaves [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
}
set skew_before [mean_arrival $skew_pins clk slow]
set index 0
dict for {net pins} $skew_leaves {
  foreach stage {0 1} {
    insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_SL \
      -buffer_name read_skew_${index}_${stage}_ -net_name read_skew_${index}_${stage}_net_
  }
  incr index
}
estimate_parasitics -placement
foreach inst [$db_block getInsts] {
  if {![string match read_skew_* [$inst getName]]} continue
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}
puts [format "useful skew: %d read registers on %d leaf nets, mean %.1f ps at SS, %.1f ps before" \
  [llength $skew_pins] [dict size $skew_leaves] [mean_arrival $skew_pins clk slow] $skew_before]

