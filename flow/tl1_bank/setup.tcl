set block tl1_bank
set root [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir [file join $root build $block]
set netlist [file join $root build synth $block.v]
set flow_sdc [file join $root constraints $block.sdc]
# The layout is closed at the 1.1 GHz grade's period (ps), the shorter of the
# two it is signed off at, so that the 1.0 GHz part has the difference in hand.
set ::period 909
file mkdir $build_dir

foreach file {kit stage pins scan checks spares} {
  source [file join $root flow lib $file.tcl]
}

# OUTLINE
# Set at RTL freeze from measured areas. The partition's cells (3,053 um2) and
# RAMs (3,674 um2) eight times and the top's cells (8,861 um2) make 62,676 um2,
# which at 53% needs about 118,300 um2, or 486 x 243 um at 2:1. Four columns
# between two 6 um margins and three 10 um channels give (486 - 42) / 4 =
# 111 um, taken as 64 steps of 1.728 um, the least common multiple of the M7
# pitch (0.064), the site (0.054) and the M1 pitch (0.036), so that copies
# stand on the top's M7 grid. Two rows beside the 8 um south strip, 45 um
# spine and 17 um north strip give (243 - 70) / 2 = 86.5 um, taken as 162 row
# pairs (0.54 um) so that rows, rails and straps mirror onto themselves in MX.
# That is two pairs more than 86.5 um gives, because the cells measured on the
# first such outline came to 53.6% of it.
set plan_width 110.6
set plan_height 87.5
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
