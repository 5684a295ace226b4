source [file join [file dirname [info script]] setup.tcl]

read_kit_layouts
read_kit_timing SS
read_verilog $netlist
link_design $block
read_kit_parasitics
read_constraints $flow_sdc
hook floorplan

# OUTLINE AND ROWS
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] -site $kit_site
source [file join $kit_dir openRoad make_tracks.tcl]

# PINS
# Every signal pin is on the south edge, which faces the spine at both
# orientations of the partition. From west to east the groups follow the data
# flow inside: return-buffer data 0 under its RAM at the west, read commands,
# done notices, requests, then the fill bus on both sides of the clock, because
# it feeds both data RAMs through the middle, then misses, control and scan,
# and return-buffer data 1 under its RAM at the east.
set west_of_clock [concat \
  [bus_bits rb_read_data 0 63] \
  [ports_matching {rb_read_valid rb_read_slot* rb_read_pixel*}] \
  [ports_matching {done_valid done_slot* done_pixel* done_error}] \
  [ports_matching {req_valid req_line* req_offset* req_slot* req_pixel* req_credit}] \
  [ports_matching {fill_valid fill_last fill_error fill_set* fill_way*}] \
  [bus_bits fill_data 0 127]]
set east_of_clock [concat \
  [bus_bits fill_data 128 255] \
  [ports_matching {miss_valid miss_line* miss_way* miss_credit}] \
  [ports_matching {rst_n invalidate invalidate_done idle hit_event miss_event drop_event}] \
  [ports_matching {scan_en scan_in* scan_out*}] \
  [bus_bits rb_read_data 64 127]]
set centre [expr {$die_width / 2}]
set pin_pitch [expr {0.024 * floor(($centre - $core_left) / [llength $west_of_clock] / 0.024)}]
place_south_pins [concat $west_of_clock clk $east_of_clock] clk $centre $pin_pitch $pin_layers

# MACROS
# The data RAMs stand along the north edge with their pin edges turned to the
# logic between them, so RAM A (rows 0 and 1 of each line) is mirrored. The
# return buffers stand under them near the interface edge, each turned to the
# middle. No RAM is rotated, so M5 straps always cross their M4 supply rails.
proc instances_of {master} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    $inst getName
  }]
  lsort $found
}
proc snap {value step direction} {
  set steps [expr {$value / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  expr {$steps * $step}
}
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]
}
set data_rams [instances_of fakeram7_64x256]
set return_rams [instances_of fakeregfile_128x64]
if {[llength $data_rams] != 2 || [llength $return_rams] != 2} {
  error "expected two RAMs of each kind, found $data_rams and $return_rams"
}
lassign $data_rams ram_a ram_b
lassign $return_rams ram_0 ram_1
lassign [master_size fakeram7_64x256] data_width data_height
lassign [master_size fakeregfile_128x64] return_width return_height

# Macro origins sit on the 0.048 um pitch of M4 and M5, so every pin of the
# left edge lies on an M4 track. The return buffers keep eight rows below them
# for the output registers of the read data.
set grid 0.048
set west_x [snap $core_left $grid up]
set data_y [snap [expr {$core_top - $data_height}] $grid down]
set return_y [snap [expr {$core_bottom + 8 * $kit_row_height}] $grid up]
place_macro -macro_name $ram_a -location [list $west_x $data_y] -orientation MY -exact
place_macro -macro_name $ram_b -orientation R0 -exact \
  -location [list [snap [expr {$core_right - $data_width}] $grid down] $data_y]
place_macro -macro_name $ram_0 -location [list $west_x $return_y] -orientation MY -exact
place_macro -macro_name $ram_1 -orientation R0 -exact \
  -location [list [snap [expr {$core_right - $return_width}] $grid down] $return_y]
foreach ram [concat $data_rams $return_rams] {
  [[ord::get_db_block] findInst $ram] setPlacementStatus FIRM
}
check_macros $grid

# HALOS, TAPS AND BLOCKAGES
# Rows keep 1.08 um from the RAMs' sides and 0.6 um from their ends, which
# leaves no row in the 1.1 um gap between a return buffer and the RAM above it.
tapcell -distance 20 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x 1.08 -halo_width_y 0.6

# In front of each pin edge, the RAM's nets fan out on M4 and turn onto M3 and
# M5. Cells there are held to half density so that those turns find room. The
# strip starts behind the halo and the end caps of the cut rows.
proc pin_edge_blockage {name clearance width} {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set y1 [expr {[$box yMin] / double($units)}]
  set y2 [expr {[$box yMax] / double($units)}]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] / double($units) + $clearance}]
    set x2 [expr {$x1 + $width}]
  } else {
    set x2 [expr {[$box xMin] / double($units) - $clearance}]
    set x1 [expr {$x2 - $width}]
  }
  create_blockage -region [list $x1 $y1 $x2 $y2] -max_density 50
}
foreach ram [concat $data_rams $return_rams] { pin_edge_blockage $ram 1.4 3.0 }

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# SCAN FLOPS
set swapped [scan_swap $kit_scan_twins scan_en]
global_connect
puts "scan flops: $swapped"

save_stage 01_floorplan
