source [file join [file dirname [info script]] setup.tcl]

# The placed top with its partitions, cells, regions and pins, drawn from the
# DEF. Wires and the grid are left out, since the M8 and M9 meshes would hide
# the cells.
read_kit_layouts
read_top_views
read_def [file join $build_dir 04_place.def]

file mkdir [file join $build_dir reports]
set options {}
foreach {control value} {
  Layers/* true
  Nets/Power false
  Nets/Ground false
  Shape\ Types/Routing/* false
  Misc/Instances/* false
  Misc/Instances/Names true
  Misc/Scale\ bar true
  Misc/Regions true
} {
  lappend options -display_option [list $control $value]
}
save_image -width 2000 {*}$options [file join $build_dir reports top_placed.png]
