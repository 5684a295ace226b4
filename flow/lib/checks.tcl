# Macros must be placed and fixed, inside the core, on the routing grid of
# their pin layer, and clear of each other.
proc check_macros {{grid 0.048}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set step [expr {round($grid * $units)}]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $step || [$box yMin] % $step} {
      lappend faults "$name is off the $grid um grid at [$box xMin] [$box yMin]"
    }
    foreach {other ox1 oy1 ox2 oy2} $boxes {
      if {[$box xMin] < $ox2 && $ox1 < [$box xMax] && [$box yMin] < $oy2 && $oy1 < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {[llength $faults]} { error "illegal macro placement: [join $faults {; }]" }
  return [expr {[llength $boxes] / 5}]
}

# Every supply pin of every instance must be on a supply net, and each supply
# net must reach every pin from the grid. Before legalisation only the fixed
# instances (RAMs, taps) can be held to the grid.
proc check_supplies {nets {scope all}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] unconnected supply pins, such as [lrange $open 0 4]"
  }
  file mkdir [file join $::build_dir reports]
  foreach net $nets {
    set options [expr {$scope eq "fixed" ? "-floorplanning" : ""}]
    set report [file join $::build_dir reports $net.grid.rpt]
    if {[catch {check_power_grid -net $net {*}$options -error_file $report} message]} {
      error "supply net $net: $message"
    }
  }
}
