source [file join [file dirname [info script]] setup.tcl]

# One corner a session: with several loaded, every view would take the slow
# clock-to-output. The drivers of the constraints are left out, since the
# model would count the clock port's driver into every arc.
set corner $::env(VIEW_CORNER)
set names {SS slow TT typical FF fast}
open_stage 04_place $corner
set port_drivers 0
read_constraints $flow_sdc
estimate_parasitics -placement

set views [file join $build_dir views]
file mkdir $views
write_timing_model -library_name ${block}_[dict get $names $corner] \
  [file join $views ${block}_[dict get $names $corner].lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $block.lef]
}
