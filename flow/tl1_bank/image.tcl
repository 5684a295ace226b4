source [file join [file dirname [info script]] setup.tcl]

# The routed bank with its cells, RAMs and signal wires, drawn from the final
# DEF. The M6 straps are left out, since they would hide the rest.
read_kit_layouts
read_def [file join $build_dir final.def]

file mkdir [file join $build_dir reports]
set options {}
foreach {control value} {
  Layers/* true
  Layers/M6 false
  Layers/V5 false
  Nets/Power false
  Nets/Ground false
  Misc/Instances/Names false
  Misc/Scale\ bar true
} {
  lappend options -display_option [list $control $value]
}
save_image -width 2000 {*}$options [file join $build_dir reports bank_routed.png]
