source [file join [file dirname [info script]] setup.tcl]

# WIRES AS SIGN-OFF EXTRACTS THEM
# OpenROAD's extractor with the kit's rules, on a routed stage's DEF, with
# the via resistances that the kit gives its estimates (ohms a cut; V9, which
# it leaves out, takes V8's, and no signal reaches it). Sign-off extracts the
# top in the same way, and this file equals its SPEF but for the date. The
# layout tool's own extraction, with the same rules, puts the clock at the
# top's registers several picoseconds earlier at FF, most of it on the
# trunk's long wires, so the stage that aims the clock taps and the one that
# pads hold read this file.
set stage $::env(EXTRACT_STAGE)
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

read_kit_layouts
read_lef [file join $bank_routed $bank_cell.lef]
read_def [file join $build_dir $stage.def]
dict for {layer ohms} $via_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $build_dir $stage.spef]
