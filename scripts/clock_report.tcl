source flow/setup.tcl
source flow/lib/clock.tcl
set mode $::env(CLOCK_MODE)
set skew_limit {core 80 det 80}
set domain_clocks {
    FULL {core pcie_gen5_clk det det_25g_clk apb apb_clk}
    HALF {core pcie_gen4_clk det det_10g_clk apb apb_clk}
    SHIFT {core scan_clk det scan_clk apb scan_clk}
}

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "4_cts"}]
read_db $layout_dir/$stage.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]

# A routed stage is measured on its extracted wires.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# An enable's own arrival passes its AND gate as data and would be read as a
# late clock edge. Only the edge through the clock input is measured here.
foreach gate [get_cells -filter "ref_name =~ AND2x*_ASAP7_75t_SL" {u_core_clk.* u_det_clk.* u_apb_clk.*}] {
    set_disable_timing -from B -to Y $gate
}

# MEASUREMENT
# Late arrivals at the slow corner, from the clock pin through the mux and the
# tree, with the 5% late derate of the constraints. Skew is the spread of
# these arrivals over the domain's sinks.
set block [ord::get_db_block]
set status 0
foreach {domain clock} [dict get $domain_clocks $mode] {
    set root_gate [get_cells -filter "ref_name =~ OR3x*" u_${domain}_clk.*]
    set root_pin [get_pins -of_objects $root_gate -filter "direction == output"]
    set root [$block findNet [get_full_name [get_nets -of_objects $root_pin]]]
    set root_arrival [get_property $root_pin arrival_max_rise]
    set arrivals {}
    set missing 0
    foreach name [tree_sinks $root] {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival > 1e6} {
            incr missing
            continue
        }
        lappend arrivals $arrival
    }
    if {![llength $arrivals] || $missing} {
        puts "CLOCK $mode $domain $clock: $missing of [expr {$missing + [llength $arrivals]}] sinks have no arrival"
        set status 1
        continue
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$latest - $earliest}]
    set verdict met
    if {$latest > $insertion_limit} {
        set verdict "insertion over $insertion_limit"
        set status 1
    }
    if {[dict exists $skew_limit $domain] && $skew > [dict get $skew_limit $domain]} {
        set verdict "skew over [dict get $skew_limit $domain]"
        set status 1
    }
    puts [format "CLOCK %-5s %-4s %-13s sinks %5d  root %5.1f  insertion min %5.1f mean %5.1f max %5.1f  skew %5.1f  %s" \
        $mode $domain $clock [llength $arrivals] $root_arrival $earliest $mean $latest $skew $verdict]
}
exit $status
