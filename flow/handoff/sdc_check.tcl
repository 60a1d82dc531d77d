source flow/dundalk_dma.cfg.tcl
source flow/handoff/liberty_files.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set process [dict get [list slow $slow_corner fast $fast_corner] $corner]
set sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$handoff_dir/dundalk_dma_[string tolower $mode].sdc"}]

foreach library [handoff_liberty $process $mode] {
    read_liberty $library
}
read_verilog $handoff_dir/dundalk_dma.v
link_design dundalk_dma
read_spef $handoff_dir/dundalk_dma_$corner.spef
read_sdc $sdc

puts [format "SLACK %s %s %s setup %.3f hold %.3f" $mode $corner $process [worst_slack -max] [worst_slack -min]]
