set level $::env(PG_LEVEL)
set out $::env(PG_NETLIST)
set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow $level setup.tcl]

# FINAL DATABASE
# The top links the routed partition as a cell of its slow view.
if {$level eq "erne_tl1"} {
  read_liberty [bank_routed_lib SS]
}
open_stage [expr {$level eq "erne_tl1" ? "08_hold" : "07_eco"}]

# NETLIST WITH SUPPLIES
# Taps stay, because the kit's cell netlist has a tap subcircuit with VDD and
# VSS pins, so an LVS run that compares cells at their pins finds them in the
# layout. Fillers go, because the kit's netlist has no filler subcircuit and
# they hold no device.
set fillers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} { dict set fillers [$master getName] 1 }
}
file mkdir [file dirname $out]
write_verilog -include_pwr_gnd -remove_cells [dict keys $fillers] $out
puts "power netlist: $out, fillers left out: [lsort [dict keys $fillers]]"
