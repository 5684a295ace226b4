# CLOCK FIGURES
# For each corner, the spread of the clock arrival over the registers, the
# worst distance of a port register from the mean and the slowest clock edge
# at a register. Sign-off holds port registers within 50 ps of the mean, and
# clock edges within 60 ps at the typical corner, which lies between the two.

# Registers behind the ports, through buffers and inverters only.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] in {clk scan_en}} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set nets [list $net]
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[$inst findITerm SI] ne "NULL"} {
            if {[[$iterm getMTerm] getName] in {D SI}} { dict set found [$inst getName] 1 }
          } elseif {[repeater_output $inst] ne "NULL"} {
            lappend nets [[repeater_output $inst] getNet]
          }
        }
      }
    } else {
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} {
          dict set found [$inst getName] 1
          break
        }
        if {[repeater_output $inst] eq "NULL"} break
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
      }
    }
  }
  dict keys $found
}

# The output pin of a one-input cell, or NULL.
proc repeater_output {inst} {
  set inputs 0
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  expr {$inputs == 1 ? $output : "NULL"}
}

proc report_clock_figures {name} {
  set file [file join $::build_dir reports $name.clock.rpt]
  set out [open $file w]
  set ports [port_registers]
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[$inst findITerm SI] eq "NULL"} continue
    lappend pins [get_full_name $pin] [$inst getName]
  }
  foreach corner {slow fast} {
    set arrivals {}
    set slews {}
    foreach {pin inst} $pins {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
      dict set arrivals $inst [expr {($early + $late) / 2}]
      with_output_to_variable text [list report_slews -corner $corner -digits 3 $pin]
      regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall
      lappend slews [expr {max($rise, $fall)}]
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set port_offset 0
    set worst_port ""
    foreach inst $ports {
      if {![dict exists $arrivals $inst]} continue
      set offset [expr {abs([dict get $arrivals $inst] - $mean)}]
      if {$offset > $port_offset} {
        set port_offset $offset
        set worst_port $inst
      }
    }
    set line [format "%s %s registers=%d arrival min=%.1f mean=%.1f max=%.1f port_registers=%d port_offset=%.1f (%s) slew_max=%.1f" \
      $name $corner [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
      [llength $ports] $port_offset $worst_port [tcl::mathfunc::max {*}$slews]]
    puts $out $line
    puts $line
    foreach pin [get_pins -of_objects [get_cells -filter "is_memory"] -filter "is_clock"] {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
      set line [format "%s %s %s arrival=%.1f (%+.1f)" $name $corner [get_full_name $pin] \
        [expr {($early + $late) / 2}] [expr {($early + $late) / 2 - $mean}]]
      puts $out $line
      puts $line
    }
  }
  with_output_to_variable text { report_clock_skew -digits 1 }
  puts $out $text
  with_output_to_variable text { report_clock_latency -digits 1 }
  puts $out $text
  close $out
}

# ROUTED STAGES
# The database, DEF and netlist are written before extraction, which drops the
# router's patches. Timing is then read on extracted wires at each corner.
proc save_routed {stage} {
  write_db [stage_path $stage .odb]
  write_def [stage_path $stage .def]
  set block [ord::get_db_block]
  set fillers {}
  set filler_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} continue
    dict set fillers [$master getName] 1
    set filler_area [expr {$filler_area + double([$master getWidth]) * [$master getHeight]}]
  }
  write_verilog -remove_cells [list $::kit_tap_cell {*}[dict keys $fillers]] [stage_path $stage .v]

  extract_wires
  set reports [file join $::build_dir reports]
  # Fillers count as neither cells nor used area.
  set figures [design_figures]
  dict unset figures placed
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set filler_area [expr {$filler_area / [$block getDbUnitsPerMicron] ** 2}]
  set core_area [expr {$core_area / [$block getDbUnitsPerMicron] ** 2}]
  set cell_area [dict get $figures cell_area_um2]
  set macro_area [expr {$core_area * [dict get $figures util_pct] / 100 - $cell_area}]
  set cell_area [expr {$cell_area - $filler_area}]
  dict set figures cell_area_um2 $cell_area
  dict set figures util_pct [expr {100 * ($cell_area + $macro_area) / $core_area}]
  dict set figures density_pct [expr {100 * $cell_area / ($core_area - $macro_area)}]
  foreach corner {slow fast} {
    dict set figures wns_${corner}_ps [worst_slack -max -scene $corner]
    dict set figures tns_${corner}_ps [total_negative_slack -max -scene $corner]
    dict set figures hold_${corner}_ps [worst_slack -min -scene $corner]
    report_checks -path_delay max -scene $corner -group_path_count 20 -fields {slew cap input fanout} \
      -digits 1 > [file join $reports $stage.setup_$corner.rpt]
    report_checks -path_delay min -scene $corner -group_path_count 20 -fields {slew cap input fanout} \
      -digits 1 > [file join $reports $stage.hold_$corner.rpt]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > [file join $reports $stage.limits.rpt]
  report_clock_figures $stage
  report_wire_length -summary -detailed_route
  report_design_area > [file join $reports $stage.area.rpt]

  set line "[clock format [clock seconds] -format %Y-%m-%dT%H:%M:%S] $::block $stage"
  dict for {name value} $figures {
    append line " $name=[expr {[string is integer $value] ? $value : [format %.1f $value]}]"
  }
  set log [open [file join $::build_dir .. runs.log] a]
  puts $log $line
  close $log
  set summary [open [file join $reports $stage.summary] w]
  puts $summary $line
  close $summary
  puts $line
}

# Markers in a report of the router's checker.
proc count_markers {file} {
  if {![file exists $file]} { return 0 }
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
