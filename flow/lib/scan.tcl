# SCAN SWAP
# Each plain flop becomes its scan twin under the same name, with D, CLK and QN
# on their old nets and SE on the scan enable. SI stays open until the stitch.
proc scan_swap {twins enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $twins $name]} continue
    set twin [$db findMaster [dict get $twins $name]]
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  return $swapped
}

# SCAN STITCH
# The flops are parted into as many chains as there are ports, in stripes of
# equal count from west to east. Each chain runs north through the west half of
# its stripe and back south through the east half, in bands, so that it starts
# and ends at the south edge, where its ports are.
proc scan_stitch {flops inputs outputs {band 2.16}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set band [expr {round($band * $units)}]
  set located [lmap inst $flops {
    set box [$inst getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  set located [lsort -integer -index 1 $located]
  set count [llength $inputs]
  set total [llength $located]
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lrange $located $first $last]
    set half [expr {[llength $stripe] / 2}]
    set order [concat \
      [scan_snake [lrange $stripe 0 [expr {$half - 1}]] $band increasing] \
      [scan_snake [lrange $stripe $half end] $band decreasing]]
    scan_connect $block $order [lindex $inputs $chain] [lindex $outputs $chain]
    lappend lengths [llength $order]
  }
  return $lengths
}

# Bands of rows, taken in turn west to east and east to west.
proc scan_snake {located band direction} {
  set keyed [lmap item $located {
    lassign $item inst x y
    set row [expr {$y / $band}]
    if {$direction eq "decreasing"} { set row [expr {-$row}] }
    set along [expr {$row % 2 ? -$x : $x}]
    list $inst $row $along
  }]
  lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $item 0 }
}

proc scan_connect {block order input output} {
  set previous [[$block findBTerm $input] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set port_net [[$block findBTerm $output] getNet]
  set drivers [lmap iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
  if {[llength $drivers] != 1} { error "$output: expected one driver, found [llength $drivers]" }
  set driver [[lindex $drivers 0] getInst]
  set inputs [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $inputs] != 1} { error "$output: its driver [$driver getName] is no buffer" }
  set input [lindex $inputs 0]
  set old [$input getNet]
  $input disconnect
  $input connect $previous
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {[[$tie getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH} || [string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
}

# Flops that the swap made, for the stitch.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} { lappend flops $inst }
  }
  return $flops
}
