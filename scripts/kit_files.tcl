source [file join [file dirname [info script]] .. flow lib kit.tcl]

switch [lindex $argv 0] {
  slow_libs { puts [join [concat [kit_cell_libs SS] [kit_macro_libs]]] }
  lefs { puts [join [concat [list $kit_tech_lef] [kit_cell_lefs] [kit_macro_lefs]]] }
  default { error "unknown list [lindex $argv 0]" }
}
