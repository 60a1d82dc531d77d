source flow/handoff/corner.tcl

read_db $::env(VIEW_LAYOUT)
read_spef -corner $corner $::env(VIEW_SPEF)

# CONSTRAINTS
# Port budgets with a reference register count from the mean clock arrival
# of the built tree, and the others from the clock pin.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# TIMING VIEW
write_timing_model -corner $corner -library_name [file rootname [file tail $::env(VIEW_LIB)]] -cell_name $top $::env(VIEW_MODEL)

# PORT REGISTER INSERTION
# The model's clock tree paths span every register of a clock, from the clock
# muxes' enable flops to the latest leaf. The top balances its tree to them,
# so the rising edge's tables are rewritten with the arrival at the registers
# that launch or capture the ports of that clock, at each clock transition of
# the table. The model's arcs carry no derates, and neither do these figures.
unset_timing_derate
source flow/handoff/port_registers.tcl
set registers [port_registers [clock_sinks]]

set model [open $::env(VIEW_MODEL)]
set lines [split [read -nonewline $model] \n]
close $model

# Table templates, and the template of each clock pin's tree paths
set indices {}
set template ""
set pin ""
set tree_pin ""
set tree_templates {}
foreach line $lines {
    regexp {^\s*lu_table_template\((\w+)\)} $line -> template
    if {$template ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} {
        dict set indices $template [split $index ,]
        set template ""
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing_type : m(?:in|ax)_clock_tree_path;} $line]} {
        set tree_pin $pin
    }
    if {$tree_pin ne "" && [regexp {^\s*cell_rise\((\w+)\)} $line -> table_template]} {
        dict set tree_templates $tree_pin $table_template
        set tree_pin ""
    }
}

# Port register arrivals at each clock transition of the table
set clock_pins {}
foreach clock [all_clocks] {
    if {![llength [dict get $registers [get_name $clock]]]} continue
    foreach port [get_property $clock sources] {
        set name [get_full_name $port]
        if {[dict exists $tree_templates $name]} {
            dict set clock_pins $name [list $clock $port [dict get $indices [dict get $tree_templates $name]]]
        }
    }
}
set insertion {}
dict for {name entry} $clock_pins {
    lassign $entry clock port index
    set step 0
    foreach transition $index {
        set_input_transition $transition $port
        lassign [rise_arrival $clock [dict get $registers [get_name $clock]]] early late
        dict set insertion $name min $step $early
        dict set insertion $name max $step $late
        incr step
    }
    set_input_transition 0 $port
}

# REWRITE
# Rising tables take the port registers' arrivals. The falling edge times no
# port, and the timer's fall arrival at a register also counts a path through
# the clock mux's enable flop, which the model leaves out, so each falling table
# is moved by its rising table's change instead.
set view [open $::env(VIEW_LIB) w]
puts $view [lindex $lines 0]
puts $view "/* Made by make handoff-timing. The clock tree paths of the clock pins are the clock arrival at the"
puts $view "   registers that launch or capture the ports of that clock, without derates, like the arcs. */"
set pin ""
set kind ""
set table ""
foreach line [lrange $lines 1 end] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
        set kind ""
    }
    if {[regexp {^\s*timing_type : (m(?:in|ax))_clock_tree_path;} $line -> kind]} {
        set shift {}
    }
    regexp {^\s*(cell_rise|cell_fall)\(} $line -> table
    if {$kind ne "" && [dict exists $insertion $pin] && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
        set written {}
        set step 0
        foreach value [split $values ,] {
            if {$table eq "cell_rise"} {
                set port_value [dict get $insertion $pin $kind $step]
                lappend shift [expr {$port_value - $value}]
            } else {
                set port_value [expr {$value + [lindex $shift $step]}]
            }
            lappend written [format %.2f $port_value]
            incr step
        }
        set line "$head[join $written ,]$tail"
    }
    puts $view $line
}
close $view
