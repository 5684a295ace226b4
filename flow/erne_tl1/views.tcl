source [file join [file dirname [info script]] setup.tcl]

# One corner a session, on the routed partition's view of the same corner.
# The drivers of the constraints are left out, since the model would count
# the clock port's driver into every arc.
set corner $::env(VIEW_CORNER)
set names {SS slow TT typical FF fast}
set views [file join $build_dir views]

read_liberty [bank_routed_lib $corner]
open_stage 08_hold $corner
set ::clock_tree_built 1
set port_drivers 0
read_constraints $flow_sdc
load_extraction_rules $extraction_rules
extract_wires

file mkdir $views
write_timing_model -library_name ${block}_[dict get $names $corner] \
  [file join $views ${block}_[dict get $names $corner].lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $block.lef]
  write_spef [file join $views $block.spef]
}
