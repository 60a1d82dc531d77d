source flow/setup.tcl
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set routed [expr {[string index $stage 0] in {5 6} || $stage eq "final"}]

read_db $layout_dir/$stage.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set ::clock_tree_built [expr {[string index $stage 0] >= 4 || $stage eq "final"}]

# PARASITICS
# The port budgets count from the mean clock arrival, which the constraints
# measure when they are read, so the wires are loaded first. The one set of
# extraction rules serves both corners, each read on its own.
if {$routed} {
    load_extracted_parasitics $layout_dir/$stage.spef
} else {
    estimate_parasitics -placement
}
read_sdc [dict get $mode_sdc $mode]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {$routed} {
    foreach corner {slow fast} {
        read_spef -corner $corner $layout_dir/$stage.spef
    }
} else {
    estimate_parasitics -placement
}

# SUMMARY
set summary [format "TIMING %s %s setup %.1f tns %.1f hold %.1f" $stage $mode \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
foreach corner {slow fast} {
    append summary [format " | %s setup %.1f hold %.1f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts $summary

# EAST INPUTS
# Their setup at the slow corner carries the hold delay sized at the fast one.
set block [ord::get_db_block]
set die_right [[$block getDieArea] xMax]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set east_inputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $clock_ports && [[$bterm getBBox] xMax] == $die_right} {
        lappend east_inputs [$bterm getName]
    }
}
set east_slack inf
set east_end ""
foreach path [find_timing_paths -from [get_ports $east_inputs] -path_delay max -corner slow] {
    if {[get_property $path slack] < $east_slack} {
        set east_slack [get_property $path slack]
        set east_end [get_full_name [get_property $path endpoint]]
    }
}
set east_line [format "TIMING %s %s east inputs %d slow setup %.1f to %s" $stage $mode [llength $east_inputs] $east_slack $east_end]
puts $east_line

# PATHS
set report $layout_dir/${stage}_[string tolower $mode].rpt
set fh [open $report w]
puts $fh $summary
puts $fh $east_line
close $fh
report_checks -path_delay max -format slack_only -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_check_types -clock_gating_setup -clock_gating_hold -max_slew -max_capacitance -digits 1 >> $report

# The combining gates of each mux, one gating check per leg.
foreach gate [get_cells -filter "ref_name =~ AND2x*_ASAP7_75t_SL" {u_core_clk.* u_det_clk.* u_apb_clk.*}] {
    report_checks -through [get_pins -of_objects $gate -filter "direction == input"] -path_delay min_max -format end -digits 1 >> $report
}
