# ASAP7 VIEWS
set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
set kit_tech_lef [file join $kit_dir lef asap7_tech_1x_201209.lef]
set kit_site asap7sc7p5t
set kit_row_height 0.270
set kit_site_width 0.054

# LVT carries the design, SLVT its late paths. RVT is read only for the
# instantiated clock gate, the port driver of the constraints and the spare
# cells.
set kit_flavours {L LVT SL SLVT R RVT}
set kit_cell_groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set kit_macros {fakeram7_64x256 fakeregfile_128x64}

proc kit_cell_lefs {} {
  global kit_dir kit_flavours
  set files {}
  foreach {tag vt} $kit_flavours {
    lappend files [file join $kit_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
  }
  return $files
}

proc kit_macro_lefs {} {
  global kit_dir kit_macros
  lmap macro $kit_macros { file join $kit_dir lef $macro.lef }
}

# Standard cells of one corner (SS, TT or FF), LVT first, so that its units hold.
proc kit_cell_libs {corner} {
  global kit_dir kit_flavours kit_cell_groups
  set files {}
  foreach {tag vt} $kit_flavours {
    foreach {group date} $kit_cell_groups {
      if {$vt eq "RVT" && $group ni {SEQ INVBUF SIMPLE AO}} continue
      set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
      set path [file join $kit_dir lib NLDM $name]
      if {![file exists $path]} { set path $path.gz }
      lappend files $path
    }
  }
  return $files
}

# The kit ships the RAMs with a typical view only, used at every corner.
proc kit_macro_libs {} {
  global kit_dir kit_macros
  lmap macro $kit_macros { file join $kit_dir lib NLDM $macro.lib }
}

# CELLS KEPT OUT
# The weak x1p and xp cells are barred as in the kit's own flow. Scan flops are
# put in by the flow, clock gates only where the RTL instantiates one. Every
# flop left must have a scan twin (DFFHQNx1-3 to SDFHx1-3), so the Q-output
# flops, falling-edge flops and latches are barred. The asynchronous-reset flop
# stays for the reset synchronizers, which are off the scan chains.
set kit_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*
  *_ASAP7_75t_R
}

# The kit's delay cells stay barred from setup repair and buffering, and are
# freed for hold repair alone, where one gives the delay of two to four
# buffers.
set kit_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Once swapped in, scan flops may be resized like any other cell.
set kit_layout_cells {SDFHx*_ASAP7_75t_L SDFHx*_ASAP7_75t_SL}

set kit_tap_cell TAPCELL_ASAP7_75t_L
set kit_scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
