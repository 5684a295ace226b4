set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow lib kit.tcl]

# SETTINGS
# One corner a session. CLOCK_SESSION is "flat" (both routed netlists with
# their wires), "top" (the top on the partition's timing view, as the top's
# flow times it) or "bank" (the partition alone from its clk pin).
set session $::env(CLOCK_SESSION)
set corner $::env(CLOCK_CORNER)
set out $::env(CLOCK_OUT)
set kit_corners {slow SS fast FF}
set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
set unannotated_limit_pct 1.0

proc give_up {message} {
  puts "FAULT $message"
  exit 1
}

if {![dict exists $kit_corners $corner]} { give_up "CLOCK_CORNER is $corner, not slow or fast" }
switch $session {
  flat { set names {CLOCK_TOP_NETLIST CLOCK_BANK_NETLIST CLOCK_TOP_SPEF CLOCK_BANK_SPEF} }
  top { set names {CLOCK_TOP_NETLIST CLOCK_TOP_SPEF CLOCK_BANK_LIB} }
  bank { set names {CLOCK_BANK_NETLIST CLOCK_BANK_SPEF} }
  default { give_up "CLOCK_SESSION is $session, not flat, top or bank" }
}
foreach name $names {
  if {![info exists ::env($name)]} { give_up "$name is not set" }
  if {![file exists $::env($name)]} { give_up "$name names a missing file: $::env($name)" }
}

# DESIGN
foreach lib [concat [kit_cell_libs [dict get $kit_corners $corner]] [kit_macro_libs]] {
  read_liberty $lib
}
switch $session {
  flat {
    read_verilog $::env(CLOCK_BANK_NETLIST)
    read_verilog $::env(CLOCK_TOP_NETLIST)
    set design erne_tl1
  }
  top {
    read_liberty $::env(CLOCK_BANK_LIB)
    read_verilog $::env(CLOCK_TOP_NETLIST)
    set design erne_tl1
  }
  bank {
    read_verilog $::env(CLOCK_BANK_NETLIST)
    set design tl1_bank
  }
}
if {![link_design -no_black_boxes $design]} { give_up "the netlists hold cells that no Liberty file has" }

# PARASITICS
# Every clock net must have its wires. A few data drivers may lack them, such
# as unread inputs, which the router leaves without a wire.
if {$session eq "bank"} {
  read_spef $::env(CLOCK_BANK_SPEF)
} else {
  read_spef $::env(CLOCK_TOP_SPEF)
}
if {$session eq "flat"} {
  foreach instance $bank_instances {
    read_spef -path $instance $::env(CLOCK_BANK_SPEF)
  }
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts [regexp -all -inline {(\d+) (?:partially )?unannotated drivers} $annotation]
if {[llength $counts] != 4} { give_up "unparsed parasitic annotation report: [string range $annotation 0 200]" }
set unannotated [expr {[lindex $counts 1] + [lindex $counts 3]}]
# Only drivers with loads count: the spare cells' outputs are open and have
# no wire by design. Every listed driver must be found.
set listed 0
set loaded 0
foreach line [split $annotation \n] {
  if {[llength $line] != 1} continue
  set name [lindex $line 0]
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    incr listed
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr loaded }
  } elseif {[llength [get_ports -quiet $name]]} {
    incr listed
    incr loaded
  }
}
if {$listed != $unannotated} { give_up "the annotation report counts $unannotated drivers without wires and names $listed" }
set drivers [llength [get_pins -hierarchical -quiet * -filter "direction == output"]]
set share [expr {100.0 * $loaded / max($drivers, 1)}]
puts [format "PARASITICS %d of %d drivers with loads have no wires (%.2f%%), %d without loads" $loaded $drivers $share [expr {$unannotated - $loaded}]]
if {$share > $unannotated_limit_pct} { give_up "more than $unannotated_limit_pct% of the drivers with loads have no wires" }

# CLOCKS
# The block's clock ports are driven as in the constraints, and the partition
# alone gets an ideal edge, as its timing view is written. No derate is set,
# so the figures are the nominal delays of the corner.
create_clock -name clk -period 1000 [get_ports clk]
if {$session ne "bank"} {
  create_clock -name lite_clk -period 2000 [get_ports lite_clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk lite_clk}]
}
set_propagated_clock [all_clocks]

# A clock driver with loads and no wires would give ideal figures. One
# without loads has no wire to carry: the trunk keeps a half's tap stage as
# the root's load when both of that half's column taps hang on the root.
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[llength $name] != 1} continue
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
  } else {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] && [llength [get_property $driver clocks]]} { give_up "clock driver $name has no wires" }
}

# REGISTERS
# Clock pins by clock, each kept with its instance and its kind: flop, RAM,
# clock gate or partition. Flops behind a useful-skew buffer (read_skew_*)
# are also of the kind skewed, so that they have a row of their own; every
# row of flops counts them.
set registers {}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {$ref eq "tl1_bank"} {
      set kind partition
    } elseif {[get_property $cell is_clock_gate]} {
      set kind gate
    } elseif {[get_property $cell is_memory] || [string match fake* $ref]} {
      set kind ram
    } else {
      set kind flop
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] && [string match read_skew_* [get_full_name [get_cells -of_objects $driver]]]} {
        set kind skewed
      }
    }
    dict set registers [get_full_name $cell] [list $clock $kind [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
if {![dict size $registers]} { give_up "no register is clocked" }

set rows {}
proc add_row {section clock name values} {
  global corner rows
  if {![llength $values]} { give_up "$section $clock $name: no registers" }
  set early [tcl::mathfunc::min {*}[lmap value $values { lindex $value 0 }]]
  set late [tcl::mathfunc::max {*}[lmap value $values { lindex $value 1 }]]
  set middle [lmap value $values { expr {([lindex $value 0] + [lindex $value 1]) / 2.0} }]
  set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
  lappend rows [format "%s,%s,%s,%s,%d,%.1f,%.1f,%.1f" $section $corner $clock $name [llength $values] $early $mean $late]
}

# Arrivals at the registers of some kinds within a scope: the whole block,
# the top's own registers, every partition or one copy.
proc arrivals {clock kinds scope} {
  set values {}
  dict for {cell entry} $::registers {
    lassign $entry owner found pin early late
    if {$owner ne $clock || $found ni $kinds} continue
    switch $scope {
      all {}
      top { if {[string first / $cell] >= 0} continue }
      partitions { if {![string match u_bank*/* $cell]} continue }
      default { if {![string match $scope/* $cell]} continue }
    }
    if {$early eq "" || $late eq ""} { give_up "$pin has no clock arrival" }
    lappend values [list $early $late]
  }
  return $values
}

# INSERTION DELAY
# From the block's pins to its registers.
switch $session {
  flat {
    foreach clock {clk lite_clk} {
      set slew [get_property [get_ports $clock] slew_max_rise]
      lappend rows [format "clock_pin,%s,%s,%s,0,0.0,0.0,0.0,%.1f" $corner $clock $clock $slew]
      add_row insertion $clock flops [arrivals $clock {flop skewed} all]
      add_row insertion $clock top_flops [arrivals $clock {flop skewed} top]
      if {$clock eq "clk"} {
        set skewed [arrivals $clock skewed all]
        if {[llength $skewed]} { add_row insertion $clock skewed_flops $skewed }
        add_row insertion $clock rams [arrivals $clock ram all]
        add_row insertion $clock partition_flops [arrivals $clock flop partitions]
        foreach instance $bank_instances {
          add_row insertion $clock $instance/flops [arrivals $clock flop $instance]
        }
      }
    }
  }
  bank {
    add_row partition clk flops [arrivals clk {flop skewed} all]
    add_row partition clk rams [arrivals clk ram all]
  }
}

# PARTITION CLOCK PINS
# The arrival at each copy's clk pin as the top's timer sees it, with the pin's
# slew, by which the partition's view looks up its own insertion.
if {$session eq "top"} {
  foreach instance $bank_instances {
    set pin [get_pins $instance/clk]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    if {$early eq "" || $late eq "" || $slew eq ""} { give_up "$instance/clk has no clock arrival" }
    lappend rows [format "pin,%s,clk,%s,1,%.1f,%.1f,%.1f,%.1f" $corner $instance $early \
      [expr {($early + $late) / 2.0}] $late $slew]
  }
  report_clock_latency -include_internal_latency -digits 1
}

# PORT REGISTERS
# Registers that capture an input or launch an output, found through any
# logic between them and the port, by port group.
proc port_registers {port} {
  set found {}
  set direction [get_property $port direction]
  set nets [list [get_nets -of_objects $port]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    set wanted [expr {$direction eq "input" ? "input" : "output"}]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $wanted"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[get_property $cell is_hierarchical]} continue
      if {[dict exists $::registers $name]} {
        if {![get_property $pin is_register_clock]} { dict set found $name 1 }
        continue
      }
      set next [expr {$direction eq "input" ? "output" : "input"}]
      foreach other [get_pins -quiet -of_objects $cell -filter "direction == $next"] {
        set other_net [get_nets -quiet -of_objects $other]
        if {[llength $other_net]} { lappend nets $other_net }
      }
    }
  }
  dict keys $found
}

if {$session eq "flat"} {
  set groups {
    quad_requests quad_in_*
    quad_results quad_out_*
    axi4_read m_axi_*
    axi4_lite s_axil_*
    through_bus {ldst_in* ldst_out*}
    scan {scan_in* scan_out*}
  }
  foreach {group patterns} $groups {
    set members {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        foreach name [port_registers $port] { dict set members $name 1 }
      }
    }
    foreach clock {clk lite_clk} {
      set values {}
      foreach name [dict keys $members] {
        lassign [dict get $::registers $name] owner kind pin early late
        if {$owner eq $clock} { lappend values [list $early $late] }
      }
      if {[llength $values]} { add_row port $clock $group $values }
    }
  }
}

# RESULTS
file mkdir [file dirname $out]
set channel [open $out w]
puts $channel [join $rows \n]
close $channel
foreach row $rows { puts "CLOCK $row" }
puts "clock figures: [llength $rows] rows in $out"
