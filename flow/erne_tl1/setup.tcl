set block erne_tl1
set root [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir [file join $root build $block]
set netlist [file join $root build synth $block.v]
file mkdir $build_dir

# Placement is timed in the functional mode, with scan_en held at 0. In the
# top scan_en reaches 11,000 flops over the whole die, which the shift mode
# times at 100 MHz, not at the core clock.
set flow_sdc [file join $root constraints $block.func.sdc]

foreach file {kit stage pins scan checks} {
  source [file join $root flow lib $file.tcl]
}

# PARTITION VIEWS
# The bank flow's abstract and slow view, and the feed points of its grid.
set bank_cell tl1_bank
set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
set bank_build [file join $root build $bank_cell]
set bank_lef [file join $bank_build views $bank_cell.lef]
set bank_lib [file join $bank_build views ${bank_cell}_slow.lib]
set bank_feeds [file join $bank_build feeds.toml]

# FLOORPLAN
# Two rows of four partitions with the spine between them. Widths are taken
# from the wires that cross each strip, the margins from the through-bus
# registers. Partition corners stand on the M7 tracks and the rows. The AXI
# ports, their registers, the miss arbiter and the register block take the
# middle of the north edge, across the two middle columns.
set margin_west 6.0
set margin_east 6.0
set channel 10.0
set south_strip 8.0
set spine 45.0
set north_strip 17.0
set port_span 240.0
set core_margin 0.54
set m7_pitch 0.064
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
