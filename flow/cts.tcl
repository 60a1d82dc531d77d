source flow/setup.tcl
source flow/lib/clock.tcl
source flow/lib/scan.tcl
read_stage 3b_scan
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set muxes {u_core_clk u_det_clk u_apb_clk}
set clock_ports {pcie_gen5_clk pcie_gen4_clk det_25g_clk det_10g_clk apb_clk scan_clk}

# CLOCK LEGS
# Each clock port reaches its mux over a chain of buffers, the first beside
# the pin. scan_clk feeds all three muxes from the middle of the south edge, so
# each mux gets a chain of its own: left to the tree builder, the detector mux
# was reached through one buffer over 220 um and SHIFT insertion came to 501 ps.
set legs {}
foreach mux $muxes {
    set gates [lmap gate [get_cells -filter "ref_name =~ AND2x*_ASAP7_75t_SL" $mux.*] {$block findInst [get_full_name $gate]}]
    foreach gate $gates {
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set bterm [lindex [[$iterm getNet] getBTerms] 0]
            if {$bterm eq "" || [$bterm getName] ni $clock_ports} continue
            set sinks [list $iterm]
            foreach other [[$iterm getNet] getITerms] {
                if {$other ne $iterm && [$other isInputSignal] && [string match $mux.* [[$other getInst] getName]]} {
                    lappend sinks $other
                }
            }
            set prefix [string map {. _} "[$bterm getName]_$mux"]
            lappend legs {*}[buffer_clock_leg [$bterm getName] $sinks $clock_leg_buffer $clock_leg_step $prefix]
        }
    }
}
set_dont_touch [get_cells $legs]
set leg_nets [lmap leg $legs {string cat $leg _out}]
puts "CTS [llength $legs] buffers on the clock legs"

# ROOTS
set gated_roots [lmap gate [get_cells -filter "ref_name =~ ICGx*" *] {driven_net $gate}]
set roots [lmap mux $muxes {driven_net [get_cells -filter "ref_name =~ OR3x*" $mux.*]}]

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, and hung on a register
# leaf a macro clock pin of 25 fF slowed the leaf and its registers by up to
# 40 ps. The pins are taken off before the tree is built and get a buffer of
# their own afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} continue
        lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# TREES
# The tree builder balances each net it is given on its own, so a clock gate
# built in the same call sits at a leaf and its branch arrives late by the
# depth of its own tree (up to 230 ps here). The branches behind the clock
# gates are built first, and the trees above them in a second call, which
# then sees their depth and balances against it.
clock_tree_synthesis -clk_nets $gated_roots -root_buf $clock_root_buffer -buf_list $clock_buffers
clock_tree_synthesis -clk_nets $roots -root_buf $clock_root_buffer -buf_list $clock_buffers

# MACROS ON THE REGISTER TREES
# Each macro clock buffer hangs on the register tree of its own domain, some
# levels above the leaves, so that the macro is clocked a little ahead of its
# registers. That takes most of the 50 ps hold time of the macro inputs off
# the hold repair and adds to the read paths out of the macros.
set leaves {}
set macro_buffers {}
foreach {iterm net_name} [concat {*}$macro_clocks] {
    if {![dict exists $leaves $net_name]} {
        dict set leaves $net_name [clock_leaf_nets [$block findNet $net_name]]
    }
    lassign [hang_macro_clock $iterm [dict get $leaves $net_name] $macro_clock_levels $macro_clock_buffer $macro_halo] name net level
    lappend macro_buffers $name
    puts "CTS [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $net, $level levels above the leaves"
}
set_dont_touch [get_cells $macro_buffers]

# SCAN CHAINS BY LEAF
# Chains stitched by place before the tree changed leaf on most links, and
# the leaves' skew then put 8,299 hold buffers on them. They are stitched
# again so that the flops of one leaf follow each other.
estimate_parasitics -placement
set chain_report [restitch_by_leaf $block $scan_chains $scan_first_stages]
set fh [open $layout_dir/4_cts_chains.rpt w]
puts $fh "chain tree                   length  first  last"
puts $fh [join $chain_report \n]
close $fh

# SCAN LEG BALANCE
# In SHIFT every tree runs from scan_clk, so a path from one tree into another
# sees their difference as hold (the APB tree came 120 ps ahead of the core
# tree). Buffers go into the scan legs of the earlier trees as long as their
# mean arrival stays short of the latest tree's and their last sink clear of
# the insertion limit. Routing speeds the large core tree up most, so the
# earlier trees are left up to a buffer short. A tree's SHIFT arrival is its arrival at the scan gate
# plus the mean delay from a functional gate's clock input to its sinks.
# scan_clk is a clock here only for this measurement, and the enables are kept
# from passing their AND gates as late clock edges.
set mux_gates [get_cells -filter "ref_name =~ AND2x*_ASAP7_75t_SL" u_*_clk.*]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_disable_timing -from B -to Y $mux_gates
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set scan_inputs [dict create]
set means [dict create]
set headroom [dict create]
foreach mux $muxes {
    lassign [tree_arrivals $mux] mean last_sink
    set below {}
    foreach gate [get_cells -filter "ref_name =~ AND2x*_ASAP7_75t_SL" $mux.*] {
        set inst [$block findInst [get_full_name $gate]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni $leg_nets} continue
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[string match scan_clk_* [[$iterm getNet] getName]]} {
                dict set scan_inputs $mux $iterm
            } else {
                lappend below [expr {$mean - [get_property $pin arrival_max_rise]}]
            }
        }
    }
    set scan_pin [get_pins [[[dict get $scan_inputs $mux] getInst] getName]/[[[dict get $scan_inputs $mux] getMTerm] getName]]
    set shift_mean [expr {[get_property $scan_pin arrival_max_rise] + [tcl::mathop::+ {*}$below] / [llength $below]}]
    dict set means $mux $shift_mean
    dict set headroom $mux [expr {$insertion_limit - $scan_balance_tolerance - ($shift_mean + $last_sink - $mean)}]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
set delays {}
foreach mux $muxes {
    set sink [dict get $scan_inputs $mux]
    set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    lassign [$sink getAvgXY] found x y
    set start [get_property $pin arrival_max_rise]
    set lag [expr {min($latest - [dict get $means $mux], [dict get $headroom $mux])}]
    set count 0
    set step [expr {2 * $scan_balance_tolerance}]
    while {$lag - ([get_property $pin arrival_max_rise] - $start) > $step} {
        set before [get_property $pin arrival_max_rise]
        set name [string map {. _} scan_clk_delay_${mux}_$count]
        insert_clock_buffer $name $scan_delay_buffer [$sink getNet] [list $sink] $x $y
        lappend delays $name
        estimate_parasitics -placement
        set step [expr {[get_property $pin arrival_max_rise] - $before}]
        incr count
    }
    puts [format "CTS %s mean arrival in SHIFT %.1f ps, %d buffers added to its scan leg" $mux [dict get $means $mux] $count]
}
if {[llength $delays]} {
    set_dont_touch [get_cells $delays]
}
delete_clock [get_clocks scan_clk]
unset_disable_timing -from B -to Y $mux_gates

detailed_placement
check_placement

# REPAIR AFTER THE TREE
# The port budgets follow the mean clock arrival once the tree is built, so
# the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $main_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold waits for global routing. Repaired here on placement estimates, 70%
# of the endpoints given hold buffers met hold without them once routed and
# extracted.
repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max
report_worst_slack -min
detailed_placement
check_placement

write_stage 4_cts
write_verilog $layout_dir/4_cts.v
