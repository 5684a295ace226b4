# TAPS OF THE CLOCK TRUNK
# Taps are the trunk buffers named clk_tap_* and lite_clk_tap. A tap's delay
# stages stand in front of it, each of the trunk's cell driving the next
# one's input alone, so that every stage adds the same delay and scales
# between corners as the trunk does.
set trunk_cell BUFx12_ASAP7_75t_SL

proc taps {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_tap_(\w+)$} [$inst getName] -> tap]} { dict set found $tap $inst }
    if {[$inst getName] eq "lite_clk_tap"} { dict set found lite $inst }
  }
  if {[dict size $found] != 7} { error "[dict size $found] clock taps found, not 7" }
  return $found
}

proc tap_clock {tap} {
  expr {$tap eq "lite" ? "lite_clk" : "clk"}
}

# Register clock pins behind a net, through the tree's buffers and the clock
# gates. Registers behind a useful-skew buffer are left out.
proc tap_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm SI] ne "NULL"} {
        lappend found [$inst getName]/CLK
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match read_skew_* [$inst getName]]} {
        continue
      } elseif {[repeater_output $inst] ne "NULL"} {
        lappend nets [[repeater_output $inst] getNet]
      }
    }
  }
  return $found
}

proc mean_arrival {pins clock corner} {
  set values {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $clock $corner]
    if {$arrival ne ""} { lappend values $arrival }
  }
  if {![llength $values]} { error "no clock arrival at [lindex $pins 0] and the rest" }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The partitions' mean register arrival: each copy's pin arrival and the
# partition's own mean insertion.
proc partition_target {corner} {
  set values {}
  foreach bank $::bank_instances {
    lappend values [expr {[clock_arrival $bank/clk clk $corner] + [bank_mean_insertion $corner]}]
  }
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# The clk registers of the top's own taps.
proc clk_tap_registers {} {
  set registers {}
  dict for {tap inst} [taps] {
    if {$tap eq "lite"} continue
    lappend registers {*}[tap_registers [[$inst findITerm Y] getNet]]
  }
  return $registers
}

# Target less the tap's mean at each corner, and the worse of the two. The
# clk taps aim at the partitions' mean; lite_clk aims at the mean of the
# top's clk registers, which those taps have been brought to.
proc tap_target {tap corner} {
  if {$tap ne "lite"} { return [partition_target $corner] }
  mean_arrival $::clk_reference $::clk_reference_clock $corner
}

proc tap_gap {tap registers} {
  set clock [tap_clock $tap]
  set slow [expr {[tap_target $tap slow] - [mean_arrival $registers $clock slow]}]
  set fast [expr {[tap_target $tap fast] - [mean_arrival $registers $clock fast]}]
  list $slow $fast [expr {max(abs($slow), abs($fast))}]
}
set clk_reference_clock clk

# The delay stages in front of a tap, nearest first.
proc tap_stages {tap} {
  set stages {}
  set inst $tap
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match *_tap_delay_* [$inst getName]]} break
    lappend stages $inst
  }
  return $stages
}

proc add_tap_stage {tap name} {
  lassign [$tap getLocation] x y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -load_pins [list [$tap getName]/A] -buffer_cell $::trunk_cell \
    -location [list [expr {double($x) / $units - 1.0}] [expr {double($y) / $units}]] \
    -buffer_name $name -net_name ${name}_net
}

proc remove_tap_stage {tap} {
  set input [$tap findITerm A]
  set net [$input getNet]
  set stage [[$net getFirstOutput] getInst]
  if {![string match *_tap_delay_* [$stage getName]]} { error "[$tap getName] has no delay stage to remove" }
  set feed [[$stage findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
  $input connect $feed
}
