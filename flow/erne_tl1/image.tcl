source [file join [file dirname [info script]] setup.tcl]

# The placed top with its partitions, cells, regions and pins, or the final
# top with its signal wires, drawn from the DEF. The supply nets are left out,
# since the M8 and M9 meshes would hide everything under them.
set stage $::env(IMAGE_STAGE)
read_kit_layouts
read_top_views
read_def [file join $build_dir $stage.def]

file mkdir [file join $build_dir reports]
if {$stage eq "04_place"} {
  set file top_placed.png
  set controls {
    Layers/* true
    Nets/Power false
    Nets/Ground false
    Shape\ Types/Routing/* false
    Misc/Instances/* false
    Misc/Instances/Names true
    Misc/Scale\ bar true
    Misc/Regions true
  }
} else {
  set file top_routed.png
  set controls {
    Layers/* true
    Layers/M8 false
    Layers/M9 false
    Nets/Power false
    Nets/Ground false
    Misc/Instances/Names true
    Misc/Scale\ bar true
  }
}
set options {}
foreach {control value} $controls {
  lappend options -display_option [list $control $value]
}
save_image -width 2000 {*}$options [file join $build_dir reports $file]
