source [file join [file dirname [info script]] setup.tcl]

read_kit_layouts
read_top_views
read_kit_timing SS
read_top_timing
read_verilog $netlist
link_design $block
read_kit_parasitics
read_constraints $flow_sdc
hook floorplan

# OUTLINE
# Columns step by a partition and a channel, rows by a partition and the
# spine. Each edge is rounded onto the M7 tracks in x and the rows in y, and
# the die onto whole sites and row pairs.
proc snap {value step {direction nearest}} {
  set steps [expr {$value / $step}]
  switch $direction {
    up { set steps [expr {ceil($steps - 1e-6)}] }
    down { set steps [expr {floor($steps + 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  expr {$steps * $step}
}
set db [ord::get_db]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_master [$db findMaster $bank_cell]
set bank_width [expr {double([$bank_master getWidth]) / $units}]
set bank_height [expr {double([$bank_master getHeight]) / $units}]

set column_x0 [snap $margin_west $m7_pitch up]
set column_step [snap [expr {$bank_width + $channel}] $m7_pitch]
set south_y [snap $south_strip $row_height up]
set north_y [snap [expr {$south_y + $bank_height + $spine}] $row_height up]
set spine_bottom [expr {$south_y + $bank_height}]
set spine_top $north_y
set die_width [snap [expr {$column_x0 + 3 * $column_step + $bank_width + $margin_east}] [expr {2 * $kit_site_width}] up]
set die_height [snap [expr {$north_y + $bank_height + $north_strip}] [expr {2 * $row_height}] up]
puts [format "die %.3f x %.3f um, partition %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $die_width $die_height $bank_width $bank_height [expr {$column_step - $bank_width}] [expr {$spine_top - $spine_bottom}]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] -site $kit_site
source [file join $kit_dir openRoad make_tracks.tcl]

# PARTITIONS
# Banks 0 to 3 run west to east in the north row, upright, and banks 4 to 7 in
# the south row, mirrored about x, so that every copy's interface edge faces
# the spine.
foreach instance $bank_instances {
  regexp {(\d+)$} $instance -> index
  set column [expr {$index % 4}]
  set x [expr {$column_x0 + $column * $column_step}]
  if {$index < 4} {
    place_macro -macro_name $instance -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $instance -location [list $x $south_y] -orientation MX -exact
  }
  [[ord::get_db_block] findInst $instance] setPlacementStatus FIRM
}
check_macros 0.001

# PINS
# Quad ports, scan and the core clock and reset on the south edge, the AXI4
# and AXI4-Lite ports on the north edge, and the through bus across the spine
# from west to east. Each clock enters at the middle of its edge, clk under the
# middle channel and lite_clk over it.
set centre_x [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $centre_x 0] -force_to_die_boundary
place_pin -pin_name lite_clk -layer M5 -location [list $centre_x $die_height] -force_to_die_boundary

set middle_span [format %.3f-%.3f [expr {$centre_x - $port_span / 2}] [expr {$centre_x + $port_span / 2}]]
set spine_span [format %.3f-%.3f $spine_bottom $spine_top]
set_io_pin_constraint -pin_names [ports_matching {quad_* rst_n scan_en scan_in* scan_out*}] -region bottom:*
set_io_pin_constraint -pin_names [ports_matching {m_axi_* s_axil_* lite_rst_n}] -region top:$middle_span

# Each AXI channel's pins stay together, so that a ready's load enables are
# reached within its budget.
foreach channel {m_axi_ar* m_axi_r* s_axil_*} {
  set_io_pin_constraint -pin_names [ports_matching $channel] -group
}
set_io_pin_constraint -pin_names [ports_matching ldst_in*] -region left:$spine_span
set_io_pin_constraint -pin_names [ports_matching ldst_out*] -region right:$spine_span
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0

# TAPS
# Rows keep 1.08 um from the partitions, which leaves the router room to reach
# their pins along the interface edge.
tapcell -distance 20 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x 1.08 -halo_width_y 1.08

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# SCAN FLOPS
# Swapped before the regions are drawn, since a swapped flop is a new
# instance. The reset synchronizers' asynchronous flops have no scan twin and
# stay off the chains.
set swapped [scan_swap $kit_scan_twins scan_en]
global_connect
puts "scan flops: $swapped"

# PORT REGISTERS
# The first register behind each input and the last in front of each output,
# found through the port buffers. Ready inputs that drive a load enable and the
# reset synchronizers, which serve ports on both edges, are left out.
proc port_registers {ports} {
  set found {}
  foreach port $ports {
    set bterm [[ord::get_db_block] findBTerm $port]
    set front [list [$bterm getNet]]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    for {set depth 0} {$depth < 3 && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {$forward != [$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} continue
          set cell [get_cells [$inst getName]]
          if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
            if {![string match u_*_reset.* [$inst getName]]} { dict set found [$inst getName] 1 }
            continue
          }
          foreach other [$inst getITerms] {
            if {$forward == [$other isOutputSignal] && [$other getNet] ne "NULL"} {
              if {[[$other getNet] getSigType] ni {POWER GROUND}} { lappend next [$other getNet] }
            }
          }
        }
      }
      set front $next
    }
  }
  dict keys $found
}
set load_enables {quad_out_ready m_axi_arready s_axil_bready s_axil_rready}
set quad_registers [port_registers [lmap port [ports_matching quad_*] {
  if {$port in $load_enables} continue
  set port
}]]
set axi_registers [port_registers [lmap port [ports_matching {m_axi_* s_axil_*}] {
  if {$port in $load_enables} continue
  set port
}]]
proc unit_cells {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach cell [get_cells $pattern] { lappend names [get_full_name $cell] }
  }
  return $names
}
set west_registers [unit_cells u_ldst_west.*]
set east_registers [unit_cells u_ldst_east.*]
puts "port registers: quad [llength $quad_registers], axi [llength $axi_registers],\
  through bus [llength $west_registers] west and [llength $east_registers] east"

# The north strip also holds the miss arbiter's queues and AR register and
# the register block with its counters, so that the loads of the AR ready stay
# beside the AXI4 port. The arbiter's input registers are left free to stand
# near their partitions, and the fill broadcast register, which feeds all eight,
# to stand where its fan-out is shortest.
set north_cells [lsort -unique [concat $axi_registers \
  [lmap name [unit_cells u_miss_arb.*] { if {[string match u_miss_arb.in_* $name]} continue; set name }] \
  [unit_cells {u_lite_regs.* u_event_counters.*}]]]

# PLACEMENT REGIONS
# The through-bus stages stand in the margins beside the spine, the quad port
# registers along the south strip and the AXI4 and AXI4-Lite units in the
# middle of the north strip. Other cells may share these areas.
proc place_region {name box instances} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { expr {round($value * $units)} }] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach name $instances { $group addInst [$block findInst $name] }
}
set bank_left $column_x0
set bank_right [expr {$column_x0 + 3 * $column_step + $bank_width}]
set north_bottom [expr {$north_y + $bank_height}]
place_region through_west [list $core_left $spine_bottom $bank_left $spine_top] $west_registers
place_region through_east [list $bank_right $spine_bottom $core_right $spine_top] $east_registers
set middle_left [expr {$centre_x - $port_span / 2}]
set middle_right [expr {$centre_x + $port_span / 2}]
place_region quad_ports [list $core_left $core_bottom $core_right $south_y] $quad_registers
place_region north_units [list $middle_left $north_bottom $middle_right $core_top] $north_cells

# CHANNEL BLOCKAGES
# The quad wires climb through the channels beside the south partitions and
# the fill and miss wires beside the north ones, so the placer keeps its cells
# out of them. Buffers may still be legalized there.
for {set column 0} {$column < 3} {incr column} {
  set x1 [expr {$column_x0 + $column * $column_step + $bank_width}]
  set x2 [expr {$column_x0 + ($column + 1) * $column_step}]
  create_blockage -region [list $x1 $south_y $x2 $spine_bottom] -soft
  create_blockage -region [list $x1 $north_y $x2 $north_bottom] -soft
}

save_stage 01_floorplan
