source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# FINAL TIMING ON SIGN-OFF'S WIRES
# The last stage's setup at SS and hold at FF, on its wires as sign-off
# extracts them (extract.tcl), at the layout's 0.909 ns period. A record for
# the run: sign-off judges.
set stage $::env(TIMING_STAGE)
open_top_corners $stage
set ::clock_tree_built 1
read_constraints $flow_sdc
hook erne_tl1_eco
read_spef -corner slow [stage_path $stage .spef]
read_spef -corner fast [stage_path $stage .spef]

set reports [file join $build_dir reports]
report_checks -path_delay max -scene slow -group_path_count 10 -fields {slew cap input fanout} \
  -digits 1 > [file join $reports $stage.signoff_wires.setup_slow.rpt]
report_checks -path_delay min -scene fast -group_path_count 20 -fields {slew cap input fanout} \
  -digits 1 > [file join $reports $stage.signoff_wires.hold_fast.rpt]
set line [format "%s %s on sign-off's wires: wns_slow_ps=%.1f hold_slow_ps=%.1f wns_fast_ps=%.1f hold_fast_ps=%.1f" \
  $block $stage [worst_slack -max -scene slow] [worst_slack -min -scene slow] \
  [worst_slack -max -scene fast] [worst_slack -min -scene fast]]
set channel [open [file join $reports $stage.signoff_wires.summary] w]
puts $channel $line
close $channel
puts $line
