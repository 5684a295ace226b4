source [file join [file dirname [info script]] setup.tcl]

open_top_stage 02_pdn
read_constraints $flow_sdc
price_top_workload
set_routing_layers -signal $signal_layers -clock $clock_layers
hook gpl

# STRIPS
# Global placement spreads cells over the partitions as if these were open,
# and some of the spine's registers, with logic of theirs, end up in the
# north and south strips; every path through them then crosses a partition
# to the spine and back. The scoreboard's registers feed the gather's read
# scheduling registers through the release logic, the top's longest paths,
# and about 180 of them stood in the strips. After the first pass each strip
# becomes a region whose members are the cells that the pass put there, less
# those bound for the spine: the registers and clock gates of the spine's
# units in the north strip and the scoreboard's in the south strip (the
# crossbar's and the gather's there are the quad ports'), and the strips'
# logic cells that connect more to the spine or to cells bound for it than
# to the strip's other cells. The second pass and legalization keep the
# rest out; the regions then go, so that later repairs place cells anywhere.
proc strip_regions {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows {}
  foreach name $::bank_instances {
    set box [[$block findInst $name] getBBox]
    dict set rows [$box yMin] [$box yMax]
  }
  lassign [lsort -integer [dict keys $rows]] south_bottom north_bottom
  set south_middle [expr {($south_bottom + [dict get $rows $south_bottom]) / 2}]
  set north_middle [expr {($north_bottom + [dict get $rows $north_bottom]) / 2}]
  set south_top [dict get $rows $south_bottom]
  set north_top [dict get $rows $north_bottom]
  # Where each movable cell stands: north, south or spine.
  set side {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set side $inst [expr {$y >= $north_middle ? "north" : ($y < $south_middle ? "south" : "spine")}]
  }
  # Cells bound for the spine: the registers and clock gates of the spine's
  # units that stand in the north strip, and the scoreboard's in the south
  # strip (the crossbar's and the gather's there are the quad ports'); then
  # the strips' logic cells whose neighbours on nets of up to 16 pins stand
  # more in the spine or among those bound for it than among the strip's
  # other cells. Registers and clock gates keep their side otherwise.
  set bound {}
  dict for {inst where} $side {
    set name [$inst getName]
    if {($where eq "north" && [regexp {^u_(scoreboard|xbar|gather|invalidate_ctrl)\.} $name]) ||
        ($where eq "south" && [regexp {^u_(scoreboard|invalidate_ctrl)\.} $name])} {
      dict set bound $inst 1
    }
  }
  set registers [dict size $bound]
  for {set round 0} {$round < 20} {incr round} {
    set added 0
    dict for {inst where} $side {
      if {$where eq "spine" || [dict exists $bound $inst]} continue
      if {[[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
      set to_spine 0
      set to_strip 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] > 16} continue
        foreach other $pins {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ![dict exists $side $neighbour]} continue
          if {[dict exists $bound $neighbour] || [dict get $side $neighbour] eq "spine"} {
            incr to_spine
          } elseif {[dict get $side $neighbour] eq $where} {
            incr to_strip
          }
        }
      }
      if {$to_spine > $to_strip} {
        dict set bound $inst 1
        incr added
      }
    }
    if {!$added} break
  }
  # One region over each strip, clear of the partitions.
  set regions {}
  foreach {name y1 y2} [list north_strip $north_top [$core yMax] south_strip [$core yMin] $south_bottom] {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$core xMin] $y1 [$core xMax] $y2
    set group [odb::dbGroup_create $region $name]
    set members 0
    dict for {inst where} $side {
      if {$where ne [lindex [split $name _] 0] || [dict exists $bound $inst]} continue
      $group addInst $inst
      incr members
    }
    lappend regions $region
    puts "strip regions: $name holds $members cells"
  }
  puts "strip regions: [dict size $bound] cells bound for the spine, $registers of them registers and clock gates"
  return $regions
}

proc drop_strip_regions {regions} {
  foreach region $regions {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] { $group removeInst $inst }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
set strip_regions [strip_regions]

# SCAN CHAINS
# The top's own flops, stitched by place: four chains on clk and one on
# lite_clk, each from its scan_in to its scan_out on the south edge.
set lite_flops [clock_flops lite_clk]
set lite_names [lmap flop $lite_flops { $flop getName }]
set clk_flops [lmap flop [scan_flops] {
  if {[$flop getName] in $lite_names} continue
  set flop
}]
set clk_lengths [scan_stitch $clk_flops [chain_ports scan_in $clk_chains] [chain_ports scan_out $clk_chains]]
set lite_lengths [scan_stitch $lite_flops [chain_ports scan_in $lite_chains] [chain_ports scan_out $lite_chains]]
puts "scan chains: clk $clk_lengths, lite_clk $lite_lengths"
global_connect

# Timing-driven placement again, now with the chains, and legalized while
# the strip regions hold. With the regions the placer's routing estimate
# reads higher at first (2.0 of the target in the worst 1% of the die,
# against 1.6) and it swells cells up to three times to make room, which
# lengthened the wires by 15% and cost the top 1.9 mW; swelling is held to
# 1.5 times here (wires 10% longer than without the regions, 1.4 mW back).
# Without swelling the route did not close.
global_placement -timing_driven -incremental -routability_max_inflation_ratio 1.5 -density $place_density
detailed_placement
drop_strip_regions $strip_regions

# SPARE CELLS
# Groups of 14 cells, about 1% of the top's own cells, along the top's
# standard-cell area: the south strip, the spine and the north strip, which
# lie below, between and above the two rows of partitions. An aim of 35
# groups gives twelve in each. The channels and edge margins are kept out by
# their region, and so are the through-bus slices of the spine.
set db_block [ord::get_db_block]
set units [expr {double([$db_block getDbUnitsPerMicron])}]
set core [$db_block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / $units} }] \
  core_left core_bottom core_right core_top
set bank_boxes [lmap name $bank_instances { [$db_block findInst $name] getBBox }]
set bank_bottom [expr {[tcl::mathfunc::min {*}[lmap box $bank_boxes { $box yMin }]] / $units}]
set bank_top [expr {[tcl::mathfunc::max {*}[lmap box $bank_boxes { $box yMax }]] / $units}]
set spine_bottom [expr {[tcl::mathfunc::min {*}[lmap box $bank_boxes { $box yMax }]] / $units}]
set spine_top [expr {[tcl::mathfunc::max {*}[lmap box $bank_boxes { $box yMin }]] / $units}]
place_spares [list \
  [list $core_left $core_bottom $core_right $bank_bottom] \
  [list $core_left $spine_bottom $core_right $spine_top] \
  [list $core_left $bank_top $core_right $core_top]] 35
detailed_placement
lock_spares [file join $build_dir reports 03_gpl.spares.rpt]
global_connect

# CHECKS
check_constraints [file join $build_dir reports 03_gpl.check_setup.rpt]
check_macros 0.001
check_supplies {VDD VSS} fixed

save_stage 03_gpl
