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
# spine. Each edge is rounded onto the copy grid in x and the rows in y, and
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

# Each copy's corner stands on 0.576 um, the least common multiple of the M3,
# M5 and M7 pitches, so that the partition's M3 and M5 pins fall on the top's
# tracks and its corner on the M7 grid.
set column_x0 [snap $margin_west $copy_grid up]
set column_step [snap [expr {$bank_width + $channel}] $copy_grid]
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

# The quad pins stand at an even pitch under the two middle south partitions,
# the pixel fields together, so that each wire climbs to the spine on M7
# straight over a partition. The channel mouths stay free, since the channels
# carry only what M7 cannot.
proc place_pins_along {ports spans layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set length 0.0
  foreach span $spans { set length [expr {$length + [lindex $span 1] - [lindex $span 0]}] }
  set pitch [expr {$length / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [expr {($index + 0.5) * $pitch}]
    foreach span $spans {
      lassign $span left right
      if {$along < $right - $left} break
      set along [expr {$along - ($right - $left)}]
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set grid [[$block findTrackGrid [$tech findLayer $layer]] getGridX]
    set track [pin_nearest_track $grid [expr {round(($left + $along) * $units)}]]
    place_pin -pin_name $port -layer $layer -location [list [expr {double($track) / $units}] 0] \
      -force_to_die_boundary
    incr index
  }
  return $pitch
}
set quad_pins [ports_matching {quad_in_valid quad_in_ready quad_in_warp*}]
for {set pixel 0} {$pixel < 4} {incr pixel} {
  lappend quad_pins {*}[bus_bits quad_in_line [expr {34 * $pixel}] [expr {34 * $pixel + 33}]]
  lappend quad_pins {*}[bus_bits quad_in_offset [expr {16 * $pixel}] [expr {16 * $pixel + 15}]]
}
lappend quad_pins {*}[ports_matching {quad_out_valid quad_out_ready quad_out_warp* quad_out_error* quad_out_texel*}]
set pin_margin 1.08
set quad_spans {}
foreach column {1 2} {
  set left [expr {$column_x0 + $column * $column_step}]
  lappend quad_spans [list [expr {$left + $pin_margin}] [expr {$left + $bank_width - $pin_margin}]]
}
set quad_pitch [place_pins_along $quad_pins $quad_spans {M5 M7}]
puts [format "quad pins: %d at %.3f um" [llength $quad_pins] $quad_pitch]

# The other pins are placed for wire length: scan and the core reset under the
# outer south partitions, the AXI ports across the middle of the north edge
# and the through bus beside the spine.
set middle_span [format %.3f-%.3f [expr {$centre_x - $port_span / 2}] [expr {$centre_x + $port_span / 2}]]
set spine_span [format %.3f-%.3f $spine_bottom $spine_top]
set_io_pin_constraint -pin_names [ports_matching {rst_n scan_en scan_in* scan_out*}] -region bottom:*
set_io_pin_constraint -pin_names [ports_matching {m_axi_* s_axil_* lite_rst_n}] -region top:$middle_span

# Each AXI channel's pins stay together, so that a ready's load enables are
# reached within its budget.
foreach channel {m_axi_ar* m_axi_r* s_axil_*} {
  set_io_pin_constraint -pin_names [ports_matching $channel] -group
}
set_io_pin_constraint -pin_names [ports_matching ldst_in*] -region left:$spine_span
set_io_pin_constraint -pin_names [ports_matching ldst_out*] -region right:$spine_span
set inner_south [format bottom:%.3f-%.3f [expr {$column_x0 + $bank_width}] [expr {$column_x0 + 3 * $column_step}]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0 -exclude $inner_south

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

# PLACEMENT REGIONS
# The through bus has 500 ps outside each port and a whole period between its
# two stages, so the stages divide the die in the ratio 1:2:1. Each stands in
# a 10 um slice of the spine, a quarter of the die from its edge. Other units
# have no region, since the placer keeps a region's area for its members and
# would push the unnamed logic of the flat netlist out into the strips.
proc unit_cells {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach cell [get_cells $pattern] { lappend names [get_full_name $cell] }
  }
  return $names
}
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
set west_registers [unit_cells u_ldst_west.*]
set east_registers [unit_cells u_ldst_east.*]
puts "through-bus registers: [llength $west_registers] west and [llength $east_registers] east"
set north_bottom [expr {$north_y + $bank_height}]
set span [expr {$core_right - $core_left}]
set west_x [expr {$core_left + 0.25 * $span}]
set east_x [expr {$core_left + 0.75 * $span}]
place_region through_west [list [expr {$west_x - 5}] $spine_bottom [expr {$west_x + 5}] $spine_top] $west_registers
place_region through_east [list [expr {$east_x - 5}] $spine_bottom [expr {$east_x + 5}] $spine_top] $east_registers

# KEEP-OUT
# The channels and the edge margins beside the partitions hold no cells: an
# exclusive region without members covers them. A cell in a channel takes the
# tracks of the wires that climb to the spine, and a buffer that repair wants
# over a partition would be legalized into the nearest channel, its wires then
# running east-west over the partition where the top has no layer. The rows
# and their taps stay, since OpenROAD's placement check needs rows at every
# height, and a hard blockage over the taps would fail it.
set block_db [ord::get_db_block]
set units [$block_db getDbUnitsPerMicron]
set keep_out [odb::dbRegion_create $block_db keep_out]
$keep_out setRegionType EXCLUSIVE
foreach {y1 y2} [list $south_y $spine_bottom $north_y $north_bottom] {
  set edges [list $core_left]
  for {set column 0} {$column < 4} {incr column} {
    set left [expr {$column_x0 + $column * $column_step}]
    lappend edges $left [expr {$left + $bank_width}]
  }
  lappend edges $core_right
  foreach {x1 x2} $edges {
    odb::dbBox_create $keep_out {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }]
  }
}
odb::dbGroup_create $keep_out keep_out

save_stage 01_floorplan
