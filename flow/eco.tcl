source flow/setup.tcl
read_stage 5_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $main_sdc
set_propagated_clock [all_clocks]
unset_dont_use $hold_cells
set extraction [list -ext_model_file $platform/rcx_patterns.rules]

# EDITS
# Each script in flow/eco changes the routed design and routes what it
# touched, in the order of its name.
foreach script [lsort [glob -nocomplain flow/eco/*.tcl]] {
    puts "ECO [file tail $script]"
    source $script
}

global_connect
check_placement
write_stage 6_eco
