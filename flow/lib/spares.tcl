# SPARE CELLS
# Each group holds the gates and flops below, all RVT for the least leakage,
# with every input on one tie-low cell. The kit has no 2:1 mux, so AO22x1
# with its own inverter on the select stands in for one. Names run
# spare_gNN_KIND_I, so that reports can count them by group and kind.
set spare_prefix spare_
set spare_kinds {
  inv    INVx2_ASAP7_75t_R    2
  buf    BUFx2_ASAP7_75t_R    2
  nand2  NAND2x1_ASAP7_75t_R  2
  nor2   NOR2x1_ASAP7_75t_R   2
  mux    AO22x1_ASAP7_75t_R   1
  muxinv INVx1_ASAP7_75t_R    1
  xor2   XOR2x1_ASAP7_75t_R   1
  dff    DFFHQNx1_ASAP7_75t_R 2
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_group_width 3.24          ;# cells of a group are laid out in rows this long
set spare_clearance 1.5             ;# from macros, regions and blockages

# Group sites on a regular grid over REGIONS ({x1 y1 x2 y2} in um), clear of
# every macro, placement region and blockage. Of the grids at pitches from
# coarse to fine, the one whose free sites come nearest to GROUP_COUNT is
# taken, the larger on a tie, so the sites stay evenly spaced and their count
# follows the free area.
proc spare_sites {regions group_count width height} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set blocked [lmap box $blocked {
    lmap value $box { expr {$value / $units} }
  }]
  set clearance $::spare_clearance

  set area 0.0
  foreach region $regions {
    lassign $region x1 y1 x2 y2
    set area [expr {$area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set best {}
  set pitch [expr {sqrt($area / $group_count) * 2}]
  while {$pitch > $width} {
    set sites {}
    foreach region $regions {
      lassign $region x1 y1 x2 y2
      set columns [expr {max(1, round(($x2 - $x1) / $pitch))}]
      set rows [expr {max(1, round(($y2 - $y1) / $pitch))}]
      set step_x [expr {($x2 - $x1) / $columns}]
      set step_y [expr {($y2 - $y1) / $rows}]
      for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
          set x [expr {$x1 + ($column + 0.5) * $step_x - $width / 2}]
          set y [expr {$y1 + ($row + 0.5) * $step_y - $height / 2}]
          if {$x < $x1 || $y < $y1 || $x + $width > $x2 || $y + $height > $y2} continue
          set free 1
          foreach box $blocked {
            lassign $box bx1 by1 bx2 by2
            if {$x < $bx2 + $clearance && $bx1 - $clearance < $x + $width &&
                $y < $by2 + $clearance && $by1 - $clearance < $y + $height} {
              set free 0
              break
            }
          }
          if {$free} { lappend sites [list $x $y] }
        }
      }
    }
    set miss [expr {abs([llength $sites] - $group_count)}]
    set best_miss [expr {abs([llength $best] - $group_count)}]
    if {$miss < $best_miss || ($miss == $best_miss && [llength $sites] > [llength $best])} {
      set best $sites
    }
    if {[llength $sites] > 2 * $group_count} break
    set pitch [expr {$pitch * 0.99}]
  }
  if {$best eq ""} { error "spare cells: no room for a group in $regions" }
  return $best
}

# About GROUP_COUNT groups spread over REGIONS, tied, set dont_touch but for
# the flops, and left PLACED for legalisation; returns the cell count.
proc place_spares {regions group_count} {
  global spare_prefix spare_kinds spare_tie_cell spare_group_width
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set site [expr {round($::kit_site_width * $units)}]
  set row_height [expr {round($::kit_row_height * $units)}]
  set core [$block getCoreArea]
  set row_orient {}
  foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  }

  # Cells of one group, with their offsets from the group's corner
  set cells [list [list tie_0 $spare_tie_cell]]
  foreach {kind master count} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${kind}_$index $master]
    }
  }
  set limit [expr {round($spare_group_width * $units)}]
  set x 0
  set y 0
  set layout {}
  foreach cell $cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spare cells: no master $master_name" }
    if {$x && $x + [$master getWidth] > $limit} {
      set x 0
      incr y $row_height
    }
    lappend layout [list $name $master $x $y]
    incr x [$master getWidth]
  }
  set width [expr {double($limit) / $units}]
  set height [expr {double($y + $row_height) / $units}]

  set created 0
  set group 0
  foreach group_site [spare_sites $regions $group_count $width $height] {
    lassign $group_site site_x site_y
    set origin_x [expr {[$core xMin] + $site * round(($site_x * $units - [$core xMin]) / $site)}]
    set origin_y [expr {[$core yMin] + $row_height * round(($site_y * $units - [$core yMin]) / $row_height)}]
    set tag [format %sg%02d $spare_prefix $group]
    set low [odb::dbNet_create $block ${tag}_low]
    foreach item $layout {
      lassign $item name master dx dy
      set inst [odb::dbInst_create $block $master ${tag}_$name]
      set y [expr {$origin_y + $dy}]
      $inst setOrient [expr {[dict exists $row_orient $y] ? [dict get $row_orient $y] : "R0"}]
      $inst setLocation [expr {$origin_x + $dx}] $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT" || [string match TIE* [$master getName]]} {
          $iterm connect $low
        }
      }
      # A dont_touch flop stops the clock tree builder, so the flops stay
      # free. The dont_touch tie net keeps them all the same, since no step
      # may then disconnect a pin from it.
      if {![string match ${tag}_dff_* [$inst getName]]} { $inst setDoNotTouch 1 }
      incr created
    }
    $low setDoNotTouch 1
    incr group
  }
  odb::dbIntProperty_create $block spare_cells $created
  return $created
}

# Spares locked where legalisation left them, and their list written to
# REPORT by group, kind, cell and place.
proc lock_spares {report} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set channel [open $report w]
  puts $channel [format "%-6s %-7s %-24s %-22s %9s %9s %s" group kind instance cell x_um y_um orient]
  foreach name [lsort [lmap inst [spare_instances] { $inst getName }]] {
    set inst [$block findInst $name]
    $inst setPlacementStatus LOCKED
    regexp {_g(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind
    lassign [$inst getLocation] x y
    puts $channel [format "%-6s %-7s %-24s %-22s %9.3f %9.3f %s" g$group $kind [$inst getName] \
      [[$inst getMaster] getName] [expr {$x / $units}] [expr {$y / $units}] [$inst getOrient]]
  }
  close $channel
  check_spares
}

proc spare_instances {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![string match $::spare_prefix* [$inst getName]]} continue
    set inst
  }
}

# Every spare that was placed is still there, locked; returns their count.
proc check_spares {} {
  set block [ord::get_db_block]
  set record [odb::dbIntProperty_find $block spare_cells]
  set spares [spare_instances]
  set expected [expr {$record eq "NULL" ? 0 : [$record getValue]}]
  if {[llength $spares] != $expected} {
    error "spare cells: [llength $spares] in the layout, $expected placed"
  }
  foreach inst $spares {
    if {$record ne "NULL" && [$inst getPlacementStatus] ni {LOCKED FIRM}} {
      error "spare cells: [$inst getName] is [$inst getPlacementStatus], not locked"
    }
  }
  return $expected
}

# A pin of a spare cell, by its name as the timer gives it
proc spare_pin {name} {
  string match $::spare_prefix*/* $name
}
