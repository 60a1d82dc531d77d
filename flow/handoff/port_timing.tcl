# FLAT TIMING
# The routed netlist with its SPEF. Its constraints, as read, go to the top.
if {$::env(CHECK_ROLE) eq "flat"} {
    source flow/handoff/corner.tcl
    read_verilog $::env(CHECK_NETLIST)
    link_design $top
    read_spef -corner $corner $::env(CHECK_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -digits 6 $::env(CHECK_PORT_SDC)

    # BUDGET REFERENCES
    # The top has no register to count a budget from, so the arrivals at each
    # reference pin go with the constraints.
    set constraints [read [open $::env(CHECK_PORT_SDC)]]
    set references {}
    foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} $constraints] {
        lappend references $pin
    }
    foreach pin [lsort -unique $references] {
        puts "REFERENCE $pin"
        report_arrival -digits 3 [get_pins $pin]
    }
    puts "REFERENCES END"
} else {
    # VIEW AS THE ONE INSTANCE OF A TOP
    read_liberty $::env(CHECK_VIEW)
    read_verilog $::env(CHECK_TOP)
    link_design dundalk_dma_top
    read_sdc $::env(CHECK_PORT_SDC)
}

# PORT FIGURES
# For each group and figure, the worst endpoint is found in a summary of all
# paths, and its path is printed in full. The figures of inputs are slacks,
# those of outputs are arrivals counted from the clock edge at the clock pin.
source $::env(CHECK_GROUPS)
foreach {group ports} $port_groups {
    set inputs [get_ports -filter "direction == input" $ports]
    set outputs [get_ports -filter "direction == output" $ports]
    foreach {figure side} {setup max hold min clock_to_out_max max clock_to_out_min min} {
        if {[string match clock_to_out* $figure]} {
            set from [all_clocks]
            set to [list -to $outputs]
        } else {
            set from $inputs
            set to {}
        }
        with_output_to_variable summary {
            report_checks -from $from {*}$to -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3
        }

        # A path group named 'path delay' holds paths bounded by set_max_delay
        # alone, which ignore the clock latency. Such a figure is used only
        # where no clocked path exists.
        set candidates {clocked {} bound {}}
        foreach line [split $summary \n] {
            if {[regexp {^m(?:ax|in)_delay/\S+ group (.*)$} $line -> path_group]} {
                set kind [expr {$path_group eq "path delay" ? "bound" : "clocked"}]
            } elseif {[regexp {^(\S+)(?: \(\w+\))?\s+(\S+)\s+(\S+)\s+(\S+) \((?:MET|VIOLATED)\)} $line -> endpoint required arrival slack]} {
                dict lappend candidates $kind [list $endpoint [expr {[llength $to] ? $arrival : $slack}]]
            }
        }
        set worst {}
        foreach kind {clocked bound} {
            set found [lsort -real -index 1 [dict get $candidates $kind]]
            if {[llength $found]} {
                set worst [lindex $found [expr {$figure eq "clock_to_out_max" ? "end" : 0}]]
                break
            }
        }
        if {![llength $worst]} {
            puts "FIGURE $group $figure none"
            continue
        }
        lassign $worst endpoint value
        set end [expr {[llength $to] ? [get_ports $endpoint] : [get_pins $endpoint]}]
        with_output_to_variable path {
            report_checks -from $from -to $end -path_delay $side -format full_clock_expanded -digits 3
        }
        puts $path
        set basis [expr {[regexp {fakeram|fakeregfile} $path] ? "estimate" : "exact"}]
        puts "FIGURE $group $figure $value $kind $basis $endpoint"
    }
}

# CLOCK INSERTION
# The clock arrival at the port registers and at all registers of each clock,
# without derates, as the views' clock pins carry it.
if {$::env(CHECK_ROLE) eq "flat"} {
    unset_timing_derate
    source flow/handoff/port_registers.tcl
    set sinks [clock_sinks]
    set registers [port_registers $sinks]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set all [dict values [dict get $sinks $name]]
        set figures {}
        foreach pins [list [dict get $registers $name] $all] {
            lappend figures [llength $pins] {*}[lrange [concat [rise_arrival $clock $pins] - -] 0 1]
        }
        foreach pin [get_property $clock sources] {
            puts "INSERTION [get_full_name $pin] $name $figures"
        }
    }
}
puts "FIGURES END"
