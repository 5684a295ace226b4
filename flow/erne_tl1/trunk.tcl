# CLOCK TRUNK
# clk reaches the eight partition pins through an H-tree that matches them by
# construction: a root at the middle channel's mouth, the channel up to the
# spine's centre line, then one stage for each half of the spine and, at each
# half's centre, one stage for each column, whose net runs along the spine
# to the column and splits north and south to a last stage beside each of
# its two pins. Every pin has the same stages of the same cell and the same
# wire lengths behind it. The places follow from the pins, which are found
# here by query, so a moved partition moves its branch.
#
# The top's own registers hang on six taps of the trunk: one at the root for
# the south strip, one at the head of the middle channel for the north strip,
# and one at each half's centre for each column's part of the spine. The
# tree builder builds the leaves from the taps, and each tap is then delayed
# until its registers meet the partitions' registers.

set db_block [ord::get_db_block]
set units [$db_block getDbUnitsPerMicron]
set trunk_cell BUFx12_ASAP7_75t_SL
set trunk_master [[ord::get_db] findMaster $trunk_cell]
set clock_port [$db_block findBTerm clk]
set clock_net [$clock_port getNet]

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

# Cells that stay where they stand (the rows' tap cells, the partitions), and
# each trunk cell once placed, as boxes in database units.
set fixed_boxes {}
foreach inst [$db_block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps_fixed {left bottom right top} {
  foreach box $::fixed_boxes {
    lassign $box x0 y0 x1 y1
    if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} { return 1 }
  }
  return 0
}

# INST at the free site nearest LEFT and BOTTOM (database units): in the
# nearest row that reaches there, within ten sites, clear of the fixed cells,
# in that row's orientation, and locked there. The legalizer then moves the
# other cells away from it, so that mirrored stages keep mirrored places and
# their nets equal lengths. Legalized with the other cells, a trunk cell can
# move by microns from its place.
proc place_trunk_cell {inst left bottom} {
  set site [expr {round($::kit_site_width * $::units)}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set rows {}
  foreach row [$::db_block getRows] {
    set box [$row getBBox]
    if {[$box xMax] < $left - 10 * $site || [$box xMin] > $left + $width + 10 * $site} continue
    lappend rows [list [expr {abs([$box yMin] - $bottom)}] [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row distance y row_left row_right orient
    if {$distance > 10 * $height} break
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
      set x [expr {$left + $step * $site}]
      if {$x < $row_left || $x + $width > $row_right} continue
      if {[overlaps_fixed $x $y [expr {$x + $width}] [expr {$y + $height}]]} continue
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      lappend ::fixed_boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      return
    }
  }
  error "no free site near [expr {$left / double($::units)}] [expr {$bottom / double($::units)}] um for [$inst getName]"
}

# A trunk cell centred at X Y (microns), snapped to the sites and rows, that
# takes INPUT_NET and drives a new net of its name with _net added. A net
# named as its driver would share the parasitics' name map with it, and
# sign-off's timer then left the net's wire out.
proc trunk_buffer {name x y input_net} {
  set inst [odb::dbInst_create $::db_block $::trunk_master $name]
  set site [expr {round($::kit_site_width * $::units)}]
  set row [expr {round($::kit_row_height * $::units)}]
  set left [expr {round(($x * $::units - [$::trunk_master getWidth] / 2.0) / $site) * $site}]
  set bottom [expr {round(($y * $::units - [$::trunk_master getHeight] / 2.0) / $row) * $row}]
  place_trunk_cell $inst $left $bottom
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $::db_block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# PARTITION PINS
set pins {}
foreach bank $bank_instances {
  set iterm [[$db_block findInst $bank] findITerm clk]
  if {[$iterm getNet] ne $clock_net} { error "$bank/clk is not on the clk port's net" }
  lappend pins [list $iterm {*}[box_centre [$iterm getBBox]]]
}
set columns [lsort -real -unique [lmap pin $pins { lindex $pin 1 }]]
set rows [lsort -real -unique [lmap pin $pins { lindex $pin 2 }]]
if {[llength $columns] != 4 || [llength $rows] != 2} {
  error "the partition pins stand in [llength $columns] columns and [llength $rows] rows, not 4 and 2"
}
set centre_y [expr {([lindex $rows 0] + [lindex $rows 1]) / 2}]
set centre_x [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
set half_x [dict create west [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] \
  east [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]
set south_edge [tcl::mathfunc::min {*}[lmap bank $bank_instances { expr {[[[$db_block findInst $bank] getBBox] yMin] / double($units)} }]]
set north_edge [tcl::mathfunc::max {*}[lmap bank $bank_instances { expr {[[[$db_block findInst $bank] getBBox] yMax] / double($units)} }]]
set die_top [expr {[[$db_block getDieArea] yMax] / double($units)}]
puts [format "clock trunk: pins in columns %s and rows %s, centre %.3f %.3f" $columns $rows $centre_x $centre_y]

# Every sink leaves the port's net, which then feeds the root alone.
set sinks [$clock_net getITerms]
foreach iterm $sinks { $iterm disconnect }
set bank_pins [lmap pin $pins { lindex $pin 0 }]
set register_pins [lmap iterm $sinks { if {$iterm in $bank_pins} continue; set iterm }]

# ROOT
# The root stands in the south strip on the middle channel's centre line, and
# the south strip's tap beside it.
set root_y [expr {$south_edge / 2}]
set root_net [trunk_buffer clk_trunk_root $centre_x $root_y $clock_net]
set trunk_nets [list $root_net]
set taps [dict create]
dict set taps south [trunk_buffer clk_tap_south [expr {$centre_x + 3.0}] $root_y $root_net]

# NORTH BRANCH
# The north strip's tap stands in the strip itself, at the middle channel's
# head, so that its leaves stay in the strip and cross no partition. A trunk
# stage at the spine's centre drives the run up the channel.
set north_net [trunk_buffer clk_trunk_north $centre_x [expr {$centre_y + 4 * $kit_row_height}] $root_net]
lappend trunk_nets $north_net
dict set taps north [trunk_buffer clk_tap_north [expr {$centre_x + 3.0}] [expr {($north_edge + $die_top) / 2}] $north_net]

# HALVES AND COLUMNS
# Each half's stage stands at the spine's centre. At the half's centre stand
# the two column stages, and the last stage stands beside each pin, in the
# spine's outer row. The two columns' taps stand at the half's centre too,
# on a net of their own from a stage beside the half's, so that the half's
# net carries the column stages alone and the same loads as the other half.
# Stages that share a point stand some microns apart, mirrored about the
# centre, so that no spot of the grid feeds them all and both halves keep
# the same wires.
foreach half {west east} {
  set side [expr {$half eq "west" ? -1.0 : 1.0}]
  set half_net [trunk_buffer clk_trunk_$half [expr {$centre_x + $side * 3.0}] $centre_y $root_net]
  lappend trunk_nets $half_net
  set tap_net [trunk_buffer clk_trunk_${half}_taps [expr {$centre_x + $side * 3.0}] [expr {$centre_y - 4 * $kit_row_height}] $root_net]
  lappend trunk_nets $tap_net
  foreach index {0 1} {
    set column [expr {$half eq "west" ? $index : $index + 2}]
    set outward [expr {($column == 0 || $column == 3) ? 1.0 : -1.0}]
    set column_x [expr {[dict get $half_x $half] + $side * $outward * 3.0}]
    set column_net [trunk_buffer clk_trunk_column$column $column_x $centre_y $half_net]
    lappend trunk_nets $column_net
    foreach pin $pins {
      lassign $pin iterm x y
      if {$x != [lindex $columns $column]} continue
      set pin_side [expr {$y > $centre_y ? -1.0 : 1.0}]
      set pin_net [trunk_buffer clk_trunk_[[$iterm getInst] getName] $x [expr {$y + $pin_side * $kit_row_height}] $column_net]
      $iterm connect $pin_net
      lappend trunk_nets $pin_net
    }
    dict set taps column$column [trunk_buffer clk_tap_column$column $column_x [expr {$centre_y - 4 * $kit_row_height}] $tap_net]
  }
}

# TAP LOADS
# The strips go to their taps, all else to the tap of the nearest column.
proc tap_at {x y} {
  if {$y < $::south_edge} { return south }
  if {$y > $::north_edge} { return north }
  set tap ""
  set distance 1e9
  foreach column {0 1 2 3} {
    set offset [expr {abs($x - [lindex $::columns $column])}]
    if {$offset < $distance} {
      set distance $offset
      set tap column$column
    }
  }
  return $tap
}

# CLOCK GATES BY TAP
# A clock gate goes by its registers, not by its own place. Where a gate's
# registers lie under more than one tap (the gather's texel gates span the
# south strip and both halves of the spine, the crossbar's input gates the
# south strip and the spine), the gate is copied once for each further tap:
# the copy takes the same enable and test enable, stands at the centre of
# its registers and clocks those alone, and the original keeps the largest
# group. Each gated branch then stays within its tap's part of the die, as
# an ungated register does. A branch that runs from one gate across a row of
# partitions or along the spine takes 100 to 150 ps from the gate to its
# registers at SS, too slow for a column tap fed at its half's centre.
proc gate_groups {gate} {
  set groups [dict create]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[repeater_output $inst] ne "NULL"} { error "clock gate [$gate getName] drives a buffer, [$inst getName]" }
    lassign [box_centre [$iterm getBBox]] x y
    dict lappend groups [tap_at $x $y] [list $iterm $x $y]
  }
  if {![dict size $groups]} { error "clock gate [$gate getName] drives no register" }
  return $groups
}

proc copy_gate {gate tap loads} {
  set master [$gate getMaster]
  set copy [odb::dbInst_create $::db_block $master [$gate getName]_$tap]
  foreach iterm [$gate getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name in {CLK GCLK} || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} { [$copy findITerm $name] connect $net }
  }
  set output [odb::dbNet_create $::db_block [[[$gate findITerm GCLK] getNet] getName]_$tap]
  $output setSigType CLOCK
  [$copy findITerm GCLK] connect $output
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $output
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set site [expr {round($::kit_site_width * $::units)}]
  set row [expr {round($::kit_row_height * $::units)}]
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  $copy setLocation [expr {round(($x * $::units - [$master getWidth] / 2.0) / $site) * $site}] \
    [expr {round(($y * $::units - [$master getHeight] / 2.0) / $row) * $row}]
  $copy setPlacementStatus PLACED
  return [$copy findITerm CLK]
}

set gate_copies 0
set gate_pins {}
foreach iterm $register_pins {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set groups [gate_groups $gate]
  set largest ""
  dict for {tap loads} $groups {
    if {$largest eq "" || [llength $loads] > [llength [dict get $groups $largest]]} { set largest $tap }
  }
  lappend gate_pins [list $iterm $largest]
  dict for {tap loads} $groups {
    if {$tap eq $largest} continue
    lappend gate_pins [list [copy_gate $gate $tap $loads] $tap]
    incr gate_copies
  }
}
puts "clock gates: [llength $gate_pins] after $gate_copies copies for registers under another tap"

foreach iterm $register_pins {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  lassign [box_centre [$iterm getBBox]] x y
  $iterm connect [dict get $taps [tap_at $x $y]]
}
foreach pin $gate_pins {
  lassign $pin iterm tap
  $iterm connect [dict get $taps $tap]
}
dict for {tap net} $taps {
  puts [format "clock tap %s: %d loads" $tap [expr {[llength [$net getITerms]] - 1}]]
}
