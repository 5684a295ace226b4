set verdict VIEW
source [file join [file dirname [info script]] timing_session.tcl]

# SETTINGS
# One corner a session on sign-off's parasitics, as the hand-off timing is
# read. The constraints' drivers are left out, since the model would count
# the clock port's driver into every arc.
set sdc $::env(VIEW_SDC)
set out $::env(VIEW_OUT)
set names {SS slow TT typical FF fast}
if {![file exists $sdc]} { give_up "missing constraints $sdc" }

# CONSTRAINTS
# The model takes the derates into its setup and hold arcs but not into its
# clock tree path or its clock-to-output arcs, so they are removed and every
# arc holds the corner's own delays. The chip sets its own derates.
set port_drivers 0
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# MODEL
file mkdir [file dirname $out]
file delete $out
write_timing_model -library_name ${design}_[dict get $names $corner] $out
if {![file exists $out]} { give_up "no view written to $out" }
puts "VIEW PASSED $out"
