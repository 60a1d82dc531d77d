# SCAN MODE NETS
# scan_mode is held by case analysis in every mode, so repair passes its nets
# by as constants. Routed, the inverted net that feeds the mux request gates
# came to 0.3335 ns of slew at the slow corner, over the 0.32 ns limit. The
# case is lifted for this repair, so that these nets are judged on their
# extracted wires like any other, and set again afterwards.
remove_fillers
unset_case_analysis [get_ports scan_mode]
repair_routed_timing -rounds 1 -skip_hold -extract_args $extraction -design_args {-slew_margin 10}
set_case_analysis 0 [get_ports scan_mode]
filler_placement $filler_cells
