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
global_route -verbose -congestion_report_file $layout_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $route_hold_margin -hold_missed_only

# SHIFT runs every tree from scan_clk, so paths between trees and the scan
# chains have a hold check there that no functional mode makes. Hold is
# repaired in SHIFT too. The first set_mode drops the main mode's
# constraints. The trees move against each other once routed, so SHIFT keeps
# a margin.
set_mode SHIFT
read_sdc [dict get $mode_sdc SHIFT]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $shift_hold_margin -hold_missed_only
detailed_placement
check_placement
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $layout_dir/5_route_drc.rpt

# SHIFT HOLD ON EXTRACTED WIRES
# Routed, the large core tree speeds up more than the global routes foretold,
# and inputs into the smaller trees lost up to 20 ps of hold against the mean
# arrival. Hold is repaired once more on extracted wires, and the changed nets
# are routed again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/5_route_repair.spef
foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/5_route_repair.spef
}
global_route -start_incremental
repair_timing -hold -hold_margin $extracted_hold_margin -hold_missed_only
detailed_placement
global_route -end_incremental
detailed_route -output_drc $layout_dir/5_route_drc.rpt
filler_placement $filler_cells
global_connect
check_placement

write_stage 5_route
