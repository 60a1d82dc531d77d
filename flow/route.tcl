source flow/setup.tcl
read_stage 4_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# The port budgets follow the mean clock arrival once the tree is built, so
# the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $main_sdc
set_propagated_clock [all_clocks]

# The kit's delay cells are kept out with the other weak cells, but hold
# repair needs a third as many of them as of buffers.
unset_dont_use $hold_cells

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $layout_dir/5a_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $route_hold_margin -hold_missed_only

# SHIFT runs every tree from scan_clk, so paths between trees and the scan
# chains have a hold check there that no functional mode makes. Hold is
# repaired in SHIFT too. The first set_mode drops the main mode's
# constraints. A second one would leave its mode untimed, so the rounds on
# extracted wires run as stages of their own. No margin is kept here: every
# SHIFT pad on an east output comes off its FULL setup from the pin, and the
# trees' moves once routed are repaired in those rounds.
set_mode SHIFT
read_sdc [dict get $mode_sdc SHIFT]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# EAST BRANCH IN SHIFT
# The east branch leads the main core tree, and in SHIFT the ports count from
# the mean clock arrival, so an east output's hold there would ask for delay
# that its FULL budget from the pin cannot give. The scan input of the
# branch's OR3 copy is delayed, a buffer at a time, until the branch's SHIFT
# arrival reaches the core tree's mean less east_shift_lead.
source flow/lib/clock.tcl
set block [ord::get_db_block]
set east_root [$block findInst core_east_root]
set east_pins [tree_sinks [$block findNet core_east_clk]]
set core_pins {}
foreach name [tree_sinks [[[$block findInst [get_full_name [get_cells -filter "ref_name =~ OR3x*" u_core_clk.*]]] findITerm Y] getNet]] {
    if {![[[$block findInst [file dirname $name]] getMaster] isBlock]} {
        lappend core_pins $name
    }
}
foreach iterm [$east_root getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match *u_gate_scan* [[driver_inst [$iterm getNet]] getName]]} {
        set scan_sink $iterm
    }
}
lassign [[$east_root findITerm Y] getAvgXY] found x y
lassign [arrival_spread $core_pins] - core_mean -
lassign [arrival_spread $east_pins] - east_mean -
set east_scan_delays {}
while {$east_mean < $core_mean - $east_shift_lead} {
    set name core_east_scan_delay_[llength $east_scan_delays]
    insert_clock_buffer $name $scan_delay_buffer [$scan_sink getNet] [list $scan_sink] $x $y
    lappend east_scan_delays $name
    estimate_parasitics -global_routing
    set before $east_mean
    lassign [arrival_spread $east_pins] - east_mean -
    if {$east_mean - $before < 1.0} break
}
if {[llength $east_scan_delays]} {
    set_dont_touch [get_cells $east_scan_delays]
}
puts [format "ROUTE east branch in SHIFT %.1f ps against the core tree's mean %.1f, %d buffers on its scan leg" \
    $east_mean $core_mean [llength $east_scan_delays]]
repair_timing -hold -hold_margin $shift_hold_margin -hold_missed_only
detailed_placement
check_placement
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $layout_dir/5a_route_drc.rpt
global_connect

write_stage 5a_route
