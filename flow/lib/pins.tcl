# Ports named by patterns, each bus in bit order from its lowest bit.
proc ports_matching {patterns} {
  set block [ord::get_db_block]
  set found {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        regexp {\[(\d+)\]$} $name -> index
        if {![info exists index]} { set index -1 }
        lappend bits [list $name $index]
        unset index
      }
    }
    if {![llength $bits]} { error "no port matches $pattern" }
    foreach bit [lsort -integer -index 1 [lsort -index 0 $bits]] { lappend found [lindex $bit 0] }
  }
  return $found
}

proc bus_bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend names $bus\[$bit\] }
  return $names
}

# Pins along the south edge in the given order, at an even pitch, with the
# anchor port at x. Layers take turns, and each pin sits on a track of its layer.
proc place_south_pins {ports anchor x pitch layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set at [lsearch -exact $ports $anchor]
  if {$at < 0} { error "$anchor is not among the ports" }
  set die [$block getDieArea]
  set seen {}
  foreach port $ports {
    if {[dict exists $seen $port]} { error "$port is placed twice" }
    dict set seen $port 1
  }
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $seen [$bterm getName]]} { error "[$bterm getName] has no place on the edge" }
  }
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set want [expr {round(($x + ($index - $at) * $pitch) * $units)}]
    set grid [[$block findTrackGrid [$tech findLayer $layer]] getGridX]
    set track [pin_nearest_track $grid $want]
    if {$track <= [$die xMin] || $track >= [$die xMax]} { error "$port falls off the edge" }
    place_pin -pin_name $port -layer $layer -location [list [expr {double($track) / $units}] 0] \
      -force_to_die_boundary
    incr index
  }
}

proc pin_nearest_track {grid want} {
  set best [lindex $grid 0]
  foreach track $grid {
    if {abs($track - $want) < abs($best - $want)} { set best $track }
    if {$track > $want} break
  }
  return $best
}
