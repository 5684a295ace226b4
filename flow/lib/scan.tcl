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

# SCAN RESTITCH BY CLOCK LEAF
# Stitched by place alone, neighbouring flops often hang on different leaves
# of the clock tree. Their clock paths then part near the root, and the 5%
# derates on the two long unshared paths ask for hold buffers on nearly every
# hop. Once the tree stands, the chains of one clock are stitched again in the
# same stripes and bands, with the flops of one leaf net kept together, so
# that most hops share their whole clock path. Each chain keeps its ports and
# its length; buffers left driving nothing are removed.
proc scan_restitch {flops inputs outputs {band 2.16}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set band [expr {round($band * $units)}]

  # Chain heads and tails as the earlier stitch left them
  set heads [lmap port $inputs { scan_head_net $block $port }]
  set tails [lmap port $outputs { scan_tail_iterm $block $port }]
  set old_nets [lmap iterm $tails { $iterm getNet }]

  # Leaf nets and their centres
  set members {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend members [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
  }
  set located {}
  dict for {leaf items} $members {
    set cx [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / double([llength $items]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / double([llength $items]))}]
    set items [lsort -integer -index 1 [lsort -integer -index 2 $items]]
    foreach item $items {
      lappend located [list [lindex $item 0] $cx $cy]
    }
  }

  # Old scan wiring off
  foreach inst $flops {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  foreach iterm $tails { $iterm disconnect }

  # Same stripes and bands as scan_stitch, on the leaves' centres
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
    set previous [lindex $heads $chain]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    [lindex $tails $chain] connect $previous
    lappend lengths [llength $order]
  }

  return [list $lengths [scan_remove_idle_buffers $block [lsort -unique $old_nets]]]
}

# The net that feeds a chain's first SI, past the port's own buffers
proc scan_head_net {block port} {
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
      if {[$iterm isInputSignal] && [scan_is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  error "$port: no scan flop found behind the port"
}

# The input of the cell that drives a chain's output port
proc scan_tail_iterm {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![scan_is_buffer $inst]} { error "$port: its driver [$inst getName] is no buffer" }
    return [$inst findITerm A]
  }
  error "$port: no driver"
}

proc scan_is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm A] eq "NULL" || [$master findMTerm Y] eq "NULL"} { return 0 }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { incr inputs }
  }
  expr {$inputs == 1 && [string match -nocase {*BUF*} [$master getName]]}
}

# Buffers that fed only old scan hops now drive nothing
proc scan_remove_idle_buffers {block nets} {
  set removed 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      set loads 0
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
      }
      if {$loads || $driver eq "NULL" || ![scan_is_buffer $driver]} continue
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} { lappend next $input }
    }
    set nets $next
  }
  return $removed
}

# A flop belongs to the clock whose port reaches its clock pin through
# buffers, inverters and clock gates.
proc clock_flops {port} {
  set block [ord::get_db_block]
  set flops {}
  set front [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set inputs [llength [lmap mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        set mterm
      }]]
      if {$pin eq "CLK" && [$master findMTerm SI] ne "NULL"} {
        lappend flops $inst
      } elseif {$pin eq "CLK" && [$master findMTerm GCLK] ne "NULL"} {
        lappend front [[$inst findITerm GCLK] getNet]
      } elseif {$pin eq "A" && $inputs == 1 && [$inst findITerm Y] ne "NULL"} {
        lappend front [[$inst findITerm Y] getNet]
      }
    }
  }
  return $flops
}

proc chain_ports {direction chains} {
  lmap chain $chains { format %s\[%d\] $direction $chain }
}
