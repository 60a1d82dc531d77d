set platform $::env(FLOW_HOME)/platforms/asap7
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set handoff_dir $::env(HANDOFF_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeregfile_64x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $layout_dir/final.def

# VIA RESISTANCE
# The extractor reads each cut layer's resistance from the database, which
# the LEF leaves at zero. The platform's setRC.tcl gives the values in
# kilohms for the timer's estimates; sign-off sets the same ones in ohms.
set tech [ord::get_db_tech]
set rc_file [open $platform/setRC.tcl]
foreach {- via resistance} [regexp -all -inline {set_layer_rc -via (V\d) -resistance (\S+)} [read $rc_file]] {
    [$tech findLayer $via] setResistance [expr {$resistance * 1000}]
}
close $rc_file

# EXTRACTION
# The platform's rules hold one model (DensityRate 1 0), so no rule set
# gives a maximum or a minimum RC. Sign-off extracts this model once and
# times SS and FF on it, and both files carry it here too, so that they
# match its parasitics exactly.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff_dir/dundalk_dma_slow.spef
write_spef $handoff_dir/dundalk_dma_fast.spef
