source [file join [file dirname [info script]] setup.tcl]

open_top_stage 01_floorplan
hook pdn

set block_db [ord::get_db_block]
set units [$block_db getDbUnitsPerMicron]
set die [$block_db getDieArea]
set core [$block_db getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]

# PARTITION FEEDS
# The x positions of the bank flow's feed points give each net's M7 straps,
# which are drawn at the same offsets over every copy. A mirrored copy keeps
# them, since MX leaves x alone.
foreach net {VDD VSS} {
  set columns($net) [lsort -real -unique [lmap point [feed_points $bank_feeds $net] { lindex $point 0 }]]
  if {[llength $columns($net)] < 2} { error "$bank_feeds gives no M7 straps for $net" }
}
set m7_step [expr {[lindex $columns(VDD) 1] - [lindex $columns(VDD) 0]}]
foreach net {VDD VSS} {
  set previous {}
  foreach x $columns($net) {
    if {$previous ne {} && abs($x - $previous - $m7_step) > 0.001} {
      error "$net feed columns are not evenly spaced: $columns($net)"
    }
    set previous $x
  }
}
set m7_width 0.544

# GRID
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells of the spine, strips, channels and margins: rails and M5
# straps as in the partition, and narrow M6 straps up to the M7 straps, a
# strap every 2.7 um with the nets alternating. At twice that pitch the top
# rows of the north strip stood 9.6 um of M5 away from their nearest VDD
# strap, and the port registers there dropped 2.17% against the top's 1.6%.
# The pairs take about 14% of the spine's east-west tracks on M6. The spine's
# middle falls halfway between two M6 straps, so that the outermost stand
# 2.3 um inside its rows and under the core's M7 straps, which stop short of
# the copies (below). A strap at the very edge of the spine would be left
# without a via to M7.
set spine_bottom 0
set spine_top [expr {double([$die dy]) / $units}]
foreach instance $bank_instances {
  set box [[$block_db findInst $instance] getBBox]
  if {[[$block_db findInst $instance] getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, double([$box yMax]) / $units)}]
  } else {
    set spine_top [expr {min($spine_top, double([$box yMin]) / $units)}]
  }
}
set m6_pitch 5.4
set m6_offset [expr {fmod(($spine_bottom + $spine_top) / 2 - $m6_pitch / 4 - $core_bottom, $m6_pitch / 2)}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_pitch 5.4
set m5_offset 0.3
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset

# M5 IN THE CHANNELS
# Each channel takes a second M5 pair halfway between the regular ones, the
# rows' margin clear of the partitions. The fill broadcast's branch buffers
# gather where the middle channel opens into the spine, and with pairs 5.4 um
# apart their rails and via stacks gave the top's worst drop (1.43%).
set lefts {}
set rights {}
foreach instance $bank_instances {
  set box [[$block_db findInst $instance] getBBox]
  lappend lefts [expr {double([$box xMin]) / $units}]
  lappend rights [expr {double([$box xMax]) / $units}]
}
set lefts [lsort -real -unique $lefts]
set rights [lsort -real -unique $rights]
foreach right [lrange $rights 0 end-1] left [lrange $lefts 1 end] {
  set steps [expr {ceil(($right + 1.08 - $core_left - $m5_offset) / $m5_pitch - 0.5)}]
  set first [expr {$m5_offset + ($steps + 0.5) * $m5_pitch}]
  set last [expr {$left - 1.08 - 0.252 - $core_left}]
  set count [expr {int(floor(($last - $first) / $m5_pitch)) + 1}]
  if {$count < 1} { error "the channel from $right to $left um has no room for an M5 pair" }
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $first \
    -number_of_straps $count
  puts [format "channel %.3f to %.3f um: %d more M5 pairs from %.3f um" $right $left $count [expr {$core_left + $first}]]
}

add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing [expr {$m6_pitch / 2 - 0.288}] -pitch $m6_pitch \
  -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_step / 2 - $m7_width}] \
  -pitch $m7_step -offset [lindex $columns(VDD) 0] -starts_with POWER

# M8 and M9 meshes, power only. Each bump row has a VDD and VSS pair of M8
# straps 2.5 um either side of its centre, and each bump column such a pair of
# M9 straps, so that every bump stands over straps of its own net.
set bumps [bump_array [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
lassign [lindex $bumps 0] first_net bump_x0 bump_y0
set mesh_width 2.0
set mesh_pitch 10.0
set mesh_half_gap 2.5
set mesh_spacing [expr {2 * $mesh_half_gap - $mesh_width}]
set m8_offset [expr {fmod($bump_y0 - $mesh_half_gap - $core_bottom, $mesh_pitch)}]
set m9_offset [expr {fmod($bump_x0 - $mesh_half_gap - $core_left, $mesh_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m9_offset -starts_with POWER

# Via cut pitches keep the deck's V6 and V8 spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: M7 straps at the feed columns of each copy, on its M6 pins. The
# core grid's M7 stays off the copies, and 1.08 um (the rows' margin) off
# their interface edges, where the copy's own straps run on into the spine.
# The columns do not step by whole strap pitches, so a core strap at a copy's
# edge would stand up to half a pitch aside of the copy's strap, and the pair
# would close M7 in that routing cell for the wires that cross the edge. The
# margin stays off the strips, where the core's M7 straps are short stubs
# under the M8 mesh; there pdngen would fill the narrow south strip with
# half-width M8 straps that break the wide-metal spacing.
foreach {row orient halo} {north R0 {0 1.08 0 0} south MX {0 0 0 1.08}} {
  define_pdn_grid -name banks_$row -macro -cells $bank_cell -orient $orient -voltage_domains CORE -halo $halo
  add_pdn_stripe -grid banks_$row -layer M7 -width $m7_width -pitch $m7_step -nets VDD \
    -offset [lindex $columns(VDD) 0]
  add_pdn_stripe -grid banks_$row -layer M7 -width $m7_width -pitch $m7_step -nets VSS \
    -offset [lindex $columns(VSS) 0]
  add_pdn_connect -grid banks_$row -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid banks_$row -layers {M7 M8}
}

pdngen
check_supplies {VDD VSS}

# FEED CHECK
# Every feed point of every copy, taken into the top's frame by the copy's
# orientation, must lie under an M6-M7 via of its own net.
proc via_boxes {net bottom top} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {[[$via getBottomLayer] getName] ne $bottom || [[$via getTopLayer] getName] ne $top} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}
set missing {}
set checked 0
foreach net {VDD VSS} {
  set vias [via_boxes $net M6 M7]
  foreach instance $bank_instances {
    set inst [$block_db findInst $instance]
    set box [$inst getBBox]
    foreach point [feed_points $bank_feeds $net] {
      lassign $point x y
      set top_x [expr {[$box xMin] + round($x * $units)}]
      if {[$inst getOrient] eq "MX"} {
        set top_y [expr {[$box yMax] - round($y * $units)}]
      } else {
        set top_y [expr {[$box yMin] + round($y * $units)}]
      }
      set found 0
      foreach via $vias {
        lassign $via x1 y1 x2 y2
        if {$x1 <= $top_x && $top_x <= $x2 && $y1 <= $top_y && $top_y <= $y2} {
          set found 1
          break
        }
      }
      if {!$found} { lappend missing "$instance $net $x $y" }
      incr checked
    }
  }
}
if {[llength $missing]} {
  error "[llength $missing] of $checked partition feed points have no M6-M7 via, such as [lrange $missing 0 3]"
}
puts "partition feed points: $checked, each under an M6-M7 via of its net"

save_stage 02_pdn
