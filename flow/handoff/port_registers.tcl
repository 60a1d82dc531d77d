# Register clock pins of each clock by cell name. Macros and clock gates are
# no sinks of the tree, as for the budgets' reference pins.
proc clock_sinks {} {
    set sinks {}
    foreach clock [all_clocks] {
        dict set sinks [get_name $clock] {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set cell [get_property $pin instance]
            if {[get_property $cell is_macro]} continue
            if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {get_property $out is_clock}]} continue
            dict set sinks [get_name $clock] [get_full_name $cell] $pin
        }
    }
    return $sinks
}

# Clock pins of the registers that capture a path from an input or launch a
# path to an output, where the port's clock is the register's own. A port's
# clock is the one its input or output delay names.
proc port_registers {sinks} {
    set ports {}
    foreach port [get_ports *] {
        if {[get_property $port direction] eq "input"} {
            set ends [find_timing_paths -from $port -group_path_count 1 -endpoint_path_count 1]
            set side startpoint_clock
        } else {
            set ends [find_timing_paths -to $port -group_path_count 1 -endpoint_path_count 1]
            set side endpoint_clock
        }
        foreach end $ends {
            set clock [get_property $end $side]
            if {$clock ne ""} {
                dict set ports [get_name $clock] $side [get_full_name $port] $port
            }
        }
    }

    set registers {}
    foreach clock [all_clocks] {
        dict set registers [get_name $clock] {}
    }
    dict for {name sides} $ports {
        set ends {}
        if {[dict exists $sides startpoint_clock]} {
            foreach end [find_timing_paths -from [dict values [dict get $sides startpoint_clock]] -path_delay min_max \
                             -group_path_count 1000000 -endpoint_path_count 1] {
                lappend ends [get_property $end endpoint_clock] [get_property $end endpoint]
            }
        }
        if {[dict exists $sides endpoint_clock]} {
            foreach end [find_timing_paths -to [dict values [dict get $sides endpoint_clock]] -path_delay min_max \
                             -group_path_count 1000000 -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
                lappend ends [get_property $end startpoint_clock] [get_property $end startpoint]
            }
        }
        set pins {}
        foreach {clock pin} $ends {
            if {$clock eq "" || [get_name $clock] ne $name} continue
            set cell [get_full_name [get_property $pin instance]]
            if {[dict exists $sinks $name $cell]} {
                dict set pins $cell [dict get $sinks $name $cell]
            }
        }
        dict set registers $name [dict values $pins]
    }
    return $registers
}

# Earliest early and latest late arrival of the clock's rising edge at the
# pins, counted from the edge.
proc rise_arrival {clock pins} {
    set name [get_name $clock]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set early {}
    set late {}
    foreach pin $pins {
        with_output_to_variable text {report_arrival -digits 4 $pin}
        if {[regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> min max]} {
            lappend early [expr {$min - $edge}]
            lappend late [expr {$max - $edge}]
        }
    }
    if {![llength $early]} {
        return {}
    }
    list [format %.3f [tcl::mathfunc::min {*}$early]] [format %.3f [tcl::mathfunc::max {*}$late]]
}
