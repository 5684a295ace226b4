set block erne_tl1
set root [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir [file join $root build $block]
set netlist [file join $root build synth $block.v]
file mkdir $build_dir

# Placement is timed in the functional mode, with scan_en held at 0. In the
# top scan_en reaches 11,000 flops over the whole die, which the shift mode
# times at 100 MHz, not at the core clock.
set flow_sdc [file join $root constraints $block.func.sdc]
# The layout is closed at the 1.1 GHz grade's period (ps), the shorter of the
# two it is signed off at, so that the 1.0 GHz part has the difference in hand.
set ::period 909

# WORKLOAD
# Global placement, the repairs after it, the clock stage and the route stage
# price the power of the sustained workload: the testbench's run workload
# over its steady-state window, the one that sign-off's power check reads,
# from the top's ports in that run (make rule in top.mk). Where slack allows,
# placement keeps the busiest nets short and the repairs take the cells and
# buffers that cost the least power. The ECO and hold stages change few cells
# and do not price it.
set workload_vcd [file join $build_dir workload_ports.vcd]
proc price_top_workload {} {
  if {![file exists $::workload_vcd]} { error "missing workload ports $::workload_vcd" }
  price_workload $::workload_vcd dut
}

foreach file {kit stage pins scan checks spares} {
  source [file join $root flow lib $file.tcl]
}

# PARTITION VIEWS
# Up to placement the top is timed on the placed partition's abstract and slow
# view, whose clock is ideal like the top's. From the clock tree on it takes
# the routed partition's views, one for each corner, whose clock pin carries
# the partition's own insertion delay. Both LEFs come from the same floorplan.
set bank_cell tl1_bank
set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
set bank_build [file join $root build $bank_cell]
set bank_lef [file join $bank_build views $bank_cell.lef]
set bank_lib [file join $bank_build views ${bank_cell}_slow.lib]
set bank_feeds [file join $bank_build feeds.toml]
set bank_routed [file join $bank_build views_07_eco]
proc bank_routed_lib {corner} {
  file join $::bank_routed ${::bank_cell}_[dict get {SS slow TT typical FF fast} $corner].lib
}

# The routed partition's mean register insertion at a corner (ps), written
# beside its view.
proc bank_mean_insertion {corner} {
  set file [file join $::bank_routed ${::bank_cell}_[dict get {SS slow FF fast slow slow fast fast} $corner].insertion]
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {mean_ps ([-0-9.]+)} $text -> value]} { error "$file gives no mean insertion" }
  return $value
}

# FLOORPLAN
# Two rows of four partitions with the spine between them. Widths are taken
# from the wires that cross each strip, the margins from the through-bus
# registers. Partition corners stand on the copy grid and the rows. The AXI
# ports take the middle of the north edge, across the two middle columns.
set margin_west 6.0
set margin_east 6.0
set channel 10.0
set south_strip 8.0
set spine 45.0
set north_strip 17.0
set port_span 240.0
set core_margin 0.54
set copy_grid 0.576                 ;# corners of the copies, on the M3, M5 and M7 pitches
set row_height $kit_row_height

# ROUTING
# Top signals use M1 to M7, M8 and M9 carry power only.
set signal_layers M2-M7
set clock_layers M4-M7
set supply_top_layer M9

# BUMPS
# A 50 um array over the whole outline, centred on it, with VDD and VSS in a
# checkerboard. The pad is taken as 16 um square.
set bump_pitch 50.0
set bump_pad 16.0

proc bump_array {width height} {
  set columns [expr {int(ceil($width / $::bump_pitch))}]
  set rows [expr {int(ceil($height / $::bump_pitch))}]
  set x0 [expr {($width - ($columns - 1) * $::bump_pitch) / 2}]
  set y0 [expr {($height - ($rows - 1) * $::bump_pitch) / 2}]
  set bumps {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      lappend bumps [list $net [expr {$x0 + $column * $::bump_pitch}] [expr {$y0 + $row * $::bump_pitch}]]
    }
  }
  return $bumps
}

# Feed points of the partition grid in its own frame, as the bank flow lists
# them for sign-off.
proc feed_points {file net} {
  set points {}
  set current {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^sources\.(\w+)} $line -> found]} { set current $found }
    if {$current eq $net && [regexp {"M6",\s*([-\d.]+),\s*([-\d.]+)} $line -> x y]} {
      lappend points [list $x $y]
    }
  }
  close $channel
  return $points
}

# SCAN
# The top's own chains: four on clk and one on lite_clk.
set clk_chains {32 33 34 35}
set lite_chains {36}

# PLACEMENT
set place_density 0.45

proc read_top_views {} {
  read_lef $::bank_lef
}

proc read_top_timing {} {
  read_liberty $::bank_lib
}

proc open_top_stage {stage} {
  read_top_timing
  open_stage $stage
}

# From the clock tree on, each step times the slow and the fast corner
# together, each for setup and for hold, as sign-off does.
proc open_top_corners {stage} {
  define_corners slow fast
  foreach {corner kit_corner} {slow SS fast FF} {
    foreach lib [concat [kit_cell_libs $kit_corner] [kit_macro_libs] [list [bank_routed_lib $kit_corner]]] {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $::kit_dont_use
  unset_dont_use $::kit_layout_cells
  read_db [stage_path $stage .odb]
  read_kit_parasitics
  hook open_stage
}

# Every endpoint must be timed. Inputs that the logic leaves unread (the low
# AXI4-Lite address bits, the protection bits, unused write data) have no path
# at all, but once the port delays follow the tree the timer lists them as
# unconstrained endpoints; those alone are let through, by name, with the
# pins of the spare flops, whose clock and data are tied low.
proc check_top_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set faults {}
  set unread 0
  set category ""
  foreach line $lines {
    if {[regexp {^Warning: (.*)$} $line -> category]} continue
    set name [string trim $line]
    if {$name eq "" || [spare_pin $name]} continue
    if {[string match "*unconstrained endpoints*" $category]} {
      set port [get_ports -quiet $name]
      set net [get_nets -quiet $name]
      set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] : 0}]
      if {[llength $port] && [get_property $port direction] eq "input" && !$loads} {
        incr unread
        continue
      }
    }
    lappend faults "$category: $name"
  }
  if {[llength $faults]} {
    error "timing setup is not clean, see $report: [lrange $faults 0 4]"
  }
  puts "timing setup: clean but for $unread unread input ports"
}
