set block tl1_bank
set root [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir [file join $root build $block]
set netlist [file join $root build synth $block.v]
set flow_sdc [file join $root constraints $block.sdc]
file mkdir $build_dir

foreach file {kit stage pins scan checks} {
  source [file join $root flow lib $file.tcl]
}

# OUTLINE
# The plan's die of 475 x 238 um (53% of it in cells and RAMs) holds four
# columns between two 6 um margins and three 10 um channels, (475 - 12 - 30) / 4
# = 108.25 um, and two rows beside the 8 um south strip, 45 um spine and 12 um
# north strip, (238 - 65) / 2 = 86.5 um. Both figures are set again from
# measured area at RTL freeze. The width is then a whole number of 1.728 um
# steps, the least common multiple of the M7 pitch (0.064), the site (0.054)
# and the M1 pitch (0.036), so that copies stand on the top's M7 grid. The
# height is a whole number of row pairs (0.54 um), so that rows, rails and
# straps mirror onto themselves in MX.
set plan_width 108
set plan_height 86
set die_width [expr {1.728 * round($plan_width / 1.728)}]
set die_height [expr {0.540 * round($plan_height / 0.540)}]
set core_margin 1.080
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]

# ROUTING
# Signals stay on M5 and below, M1 inside the cells; M6 holds the grid and the
# supply pins.
set signal_layers M2-M5
set clock_layers M4-M5
set pin_layers {M3 M5}
set supply_layer M6

# PLACEMENT
set place_density 0.65
