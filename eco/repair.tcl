source flow/setup.tcl
set mode $::env(ECO_MODE)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

read_db $layout_dir/$input.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# BASE CELLS
# Repair may add cells and resize the ECO's own ones. Base cells are not
# touched, so that none moves or changes size.
remove_fillers
set base_status [dict create]
set fh [open $layout_dir/eco_base_cells.rpt]
foreach name [split [string trim [read $fh]] "\n"] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        dict set base_status $name [$inst getPlacementStatus]
        $inst setDoNotTouch 1
    }
}
close $fh
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

# EXTRACTED WIRES
# One mode a run, as in the reports: the wires are loaded before the mode's
# constraints, whose port budgets follow the mean clock arrival.
set ::clock_tree_built 1
load_extracted_parasitics $layout_dir/$input.spef
read_sdc [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/$input.spef
}

proc slack_line {label} {
    return [format "ECO %s setup %.1f hold %.1f | slow setup %.1f hold %.1f | fast setup %.1f hold %.1f" $label \
        [worst_slack -max] [worst_slack -min] [worst_slack -max -corner slow] [worst_slack -min -corner slow] \
        [worst_slack -max -corner fast] [worst_slack -min -corner fast]]
}

# HOLD
# The base flow's last margins: SHIFT's for its crossings, FULL's for HALF
# too. Only ends that miss hold are repaired, so base ends that meet it keep
# their own margin.
set margin [expr {$mode eq "SHIFT" ? $shift_extracted_hold_margin : $extracted_hold_margin}]
puts [slack_line "$mode before repair"]
global_route -start_incremental
repair_timing -hold -hold_margin $margin -hold_missed_only

# PLACEMENT AND ROUTING OF THE REPAIR
foreach inst [$block getInsts] {
    if {[dict exists $base_status [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $base_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $base_status [$inst getName]]
        $inst setDoNotTouch 0
    }
}
global_route -end_incremental
detailed_route -output_drc $layout_dir/${output}_drc.rpt

filler_placement $filler_cells
global_connect
check_placement

# RESULT
set fh [open $layout_dir/${output}_cells.rpt w]
set repaired 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $before [$inst getName]] && ![string match FILLER* $master] && ![string match DECAP* $master]} {
        puts $fh "repair [$inst getName] $master $mode"
        incr repaired
    }
}
close $fh
puts "ECO $mode $repaired cells added by repair"

write_db $layout_dir/$output.odb
if {$output eq "final"} {
    write_verilog $layout_dir/final.v
    write_def $layout_dir/final.def
}
load_extracted_parasitics $layout_dir/$output.spef
puts [slack_line "$mode after repair"]
