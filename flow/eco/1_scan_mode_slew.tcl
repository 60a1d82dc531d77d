# SCAN MODE NETS
# scan_mode is held by case analysis in every mode, so repair passes its nets
# by as constants. Routed, the inverted net that feeds the mux request gates
# came to 0.3335 ns of slew at the slow corner, over the 0.32 ns limit. The
# case is lifted for this repair, so that these nets are judged on their
# extracted wires like any other, and set again afterwards.
remove_fillers
unset_case_analysis [get_ports scan_mode]

# EAST INPUT CHAINS
# The layout tool's timer reads the east inputs' setup about 20 ps worse than
# sign-off does, and this repair shrank their hold delay cells, which left an
# east input 0.7 ps short of hold at FF in HALF. The buffers and delay cells
# between each east input and its register are held while it runs.
set block [ord::get_db_block]
set east_chain_cells {}
foreach port [get_ports -filter "direction == input" {pcie_rq_* pcie_cpl_*}] {
    set waiting [list [[$block findBTerm [get_full_name $port]] getNet]]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            lappend east_chain_cells $inst
            $inst setDoNotTouch 1
            lappend waiting [[$inst findITerm Y] getNet]
        }
    }
}
puts "ECO [llength $east_chain_cells] cells on the east input chains held"

repair_routed_timing -rounds 1 -skip_hold -extract_args $extraction -design_args {-slew_margin 10}
foreach inst $east_chain_cells {
    $inst setDoNotTouch 0
}
set_case_analysis 0 [get_ports scan_mode]
filler_placement $filler_cells
