source flow/setup.tcl
source flow/lib/scan.tcl
set mode $::env(ROUND_MODE)
set input $::env(ROUND_INPUT)
set output $::env(ROUND_OUTPUT)

read_db $layout_dir/$input.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set_dont_use $dont_use
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
remove_fillers

# EXTRACTED WIRES
# Each mode has a process of its own, because the layout tool leaves a mode
# made by a second set_mode without a timing scene and times nothing in it.
# The wires are loaded before the constraints, whose port budgets follow the
# mean clock arrival.
set ::clock_tree_built 1
load_extracted_parasitics $layout_dir/${output}_repair.spef
read_sdc [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/${output}_repair.spef
}

# CROSSINGS BETWEEN TREES IN SHIFT
# SHIFT clocks every tree from scan_clk, so the data paths of the crossings
# between trees are timed for hold, and the two clock paths share nothing past
# the port. Sign-off reads the core tree's scan leg up to 8 ps later than the
# layout tool does: on the frozen outline's first layout,
# u_regs.cmd_wdata_q[3] to u_regs.u_core.timeout[3] had 9.1 ps of hold here
# and 0.2 ps in sign-off, 4.8 ps of it on the long net from scan_clk's buffer
# into the core mux's scan gate and in that gate. A register that such a path
# captures gets a larger hold uncertainty for this round only, and the layout
# keeps none of it. The trees are those of clock_tree_of.
proc register_tree {block pin_name} {
    if {![regsub {/[^/]+$} $pin_name {} inst_name]} {
        return ""
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        return ""
    }
    return [clock_tree_of $inst]
}

if {$mode eq "SHIFT"} {
    set window [expr {$shift_extracted_hold_margin + $shift_cross_tree_hold_uncertainty - $shift_hold_uncertainty}]
    set widened [dict create]
    foreach path_end [find_timing_paths -path_delay min -slack_max $window -group_path_count 100000 -endpoint_path_count 8] {
        set start_tree [register_tree $block [get_full_name [get_property $path_end startpoint]]]
        set end [get_full_name [get_property $path_end endpoint]]
        set end_tree [register_tree $block $end]
        if {$start_tree eq "" || $end_tree eq "" || $start_tree eq $end_tree} continue
        regsub {/[^/]+$} $end {} end_inst
        dict set widened "$end_inst/CLK" "$start_tree to $end_tree"
    }
    set pairs [dict create]
    dict for {clock_pin trees} $widened {
        set_clock_uncertainty -hold $shift_cross_tree_hold_uncertainty [get_pins $clock_pin]
        dict incr pairs $trees
    }
    puts "ROUTE SHIFT [dict size $widened] registers captured from another tree hold at $shift_cross_tree_hold_uncertainty ps of uncertainty: $pairs"
}

proc slack_line {label} {
    return [format "ROUTE %s setup %.1f hold %.1f | slow setup %.1f hold %.1f | fast setup %.1f hold %.1f" $label \
        [worst_slack -max] [worst_slack -min] [worst_slack -max -corner slow] [worst_slack -min -corner slow] \
        [worst_slack -max -corner fast] [worst_slack -min -corner fast]]
}

# HOLD
# Routed, the large core tree speeds up more than the global routes foretold,
# and inputs into the smaller trees lose up to 20 ps of hold against the mean
# arrival. SHIFT keeps the larger margin for its crossings from the detector
# side. Only ends that miss the margin are repaired.
set margin [expr {$mode eq "SHIFT" ? $shift_extracted_hold_margin : $extracted_hold_margin}]
puts [slack_line "$mode before repair"]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
global_route -start_incremental
repair_timing -hold -hold_margin $margin -hold_missed_only

# PLACEMENT AND ROUTING OF THE REPAIR
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $layout_dir/${output}_drc.rpt
filler_placement $filler_cells
global_connect
check_placement

# RESULT
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]] \
        && ![string match DECAP* [[$inst getMaster] getName]]} {
        incr added
    }
}
puts "ROUTE $mode $added cells added by repair"
write_stage $output
load_extracted_parasitics $layout_dir/$output.spef
puts [slack_line "$mode after repair"]
