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

# CLOCK GATES AT THEIR REGISTERS
# The placer keeps each clock gate beside its enable logic, up to 80 um from
# the middle of the registers that it gates, and the gated branches, the
# deepest of each tree, then started from there. Each gate moves to the
# middle of its registers before the trees are built.
foreach gate [get_cells -filter "ref_name =~ ICGx*" *] {
    set inst [$block findInst [get_full_name $gate]]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count} {
        place_at $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
}
detailed_placement

# CORE MUX OUTPUT
# The OR3 of the core mux drives the main tree's root and the east branch's
# head, which is more than its smallest size does well.
set core_or3 [$block findInst [get_full_name [get_cells -filter "ref_name =~ OR3x*" u_core_clk.*]]]
$core_or3 setDoNotTouch 0
$core_or3 setPlacementStatus PLACED
$core_or3 swapMaster [[ord::get_db] findMaster $core_root_gate]
detailed_placement
$core_or3 setPlacementStatus FIRM
$core_or3 setDoNotTouch 1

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

# EAST PORT REGISTERS
# The east budgets count from the clock pin (the specification, Budgets, East
# port), so the east port registers take their clock from a branch of their
# own off the core mux, built after the main trees and kept ahead of them.
# Until then they hang on a net without a driver.
set core_root [$block findNet [driven_net [get_cells -filter "ref_name =~ OR3x*" u_core_clk.*]]]
set east_net [odb::dbNet_create $block core_east_clk]
$east_net setSigType CLOCK
set east_pins {}
set east_elsewhere {}
foreach name [east_port_registers] {
    set iterm [[$block findInst $name] findITerm CLK]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [$core_root getName]} {
        lappend east_elsewhere $name
        continue
    }
    $iterm disconnect
    $iterm connect $east_net
    lappend east_pins $name/CLK
}
puts "CTS [llength $east_pins] east port registers taken off the core root, [llength $east_elsewhere] on other clock nets: $east_elsewhere"

# SPARE FLOPS
# The spare flops are taken off their roots while the trees are built and
# then hung on the nearest leaf of their own tree, the east groups' on the
# east branch. Given to the tree builder as sinks, they made the main tree's
# estimate 10 ps faster, the east branch lost its delay buffer, and the
# routed core skew came to 82 ps.
set spare_roots [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![is_scan_flop $inst]} continue
    set iterm [$inst findITerm CLK]
    set root [expr {[string match spare_east_* [$inst getName]] ? [$east_net getName] : [[$iterm getNet] getName]}]
    dict lappend spare_roots $root $inst
    $iterm disconnect
}

proc hang_spares {root_name spares} {
    set leaves [clock_leaf_nets [[ord::get_db_block] findNet $root_name]]
    foreach inst $spares {
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        [$inst findITerm CLK] connect [nearest_leaf $leaves $x $y]
    }
    puts "CTS [llength $spares] spare flops hung on the leaves of $root_name"
}

# TREES
# The tree builder balances each net it is given on its own, so a clock gate
# built in the same call sits at a leaf and its branch arrives late by the
# depth of its own tree (up to 230 ps here). The branches behind the clock
# gates are built first, and the trees above them in a second call, which
# then sees their depth and balances against it.
clock_tree_synthesis -clk_nets $gated_roots -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$gated_tree_options

clock_tree_synthesis -clk_nets $roots -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$core_tree_skew

dict for {root spares} $spare_roots {
    if {$root ne [$east_net getName]} {
        hang_spares $root $spares
    }
}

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
    lassign [hang_macro_clock $iterm [dict get $leaves $net_name] $macro_clock_levels $macro_clock_buffer $macro_halo $macro_clock_step] names net level
    lappend macro_buffers {*}$names
    puts "CTS [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $net, $level levels above the leaves"
}
set_dont_touch [get_cells $macro_buffers]

# EAST BRANCH
# The branch takes its clock from a copy of the core mux's OR3, fed by the
# same three leg gates, so that its scan leg can be delayed on its own below.
# A buffer beside it drives the branch. The branch's tree is built on its
# own, and not balanced against the main tree, whose sinks lie up to the
# west edge. The branch is then delayed by small buffers ahead of its head,
# one at a time, until its earliest register is within east_skew_target of
# the latest register of the main core tree, so that the core domain keeps
# its skew.
set root_gate [$block findInst [get_full_name [get_cells -filter "ref_name =~ OR3x*" u_core_clk.*]]]
lassign [[$root_gate findITerm Y] getAvgXY] found x y
set east_root [odb::dbInst_create $block [$root_gate getMaster] core_east_root]
foreach iterm [$root_gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$east_root findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
}
set east_root_net [odb::dbNet_create $block core_east_root_out]
$east_root_net setSigType CLOCK
[$east_root findITerm Y] connect $east_root_net
place_at $east_root $x $y
set east_head [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] core_east_head]
[$east_head findITerm A] connect $east_root_net
[$east_head findITerm Y] connect $east_net
place_at $east_head $x $y
clock_tree_synthesis -clk_nets [list [$east_net getName]] -root_buf $clock_root_buffer -buf_list $clock_buffers -no_tree_balance
hang_spares [$east_net getName] [dict get $spare_roots [$east_net getName]]
foreach inst [dict get $spare_roots [$east_net getName]] {
    lappend east_pins [$inst getName]/CLK
}

set core_pins {}
foreach name [tree_sinks $core_root] {
    if {$name in $east_pins || [[[$block findInst [file dirname $name]] getMaster] isBlock]} continue
    lappend core_pins $name
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [arrival_spread $core_pins] core_first core_mean core_last
lassign [arrival_spread $east_pins] east_first east_mean east_last
# A delay buffer steps the branch by about 24 ps, about as much as the room
# between the skew target and the east output budgets, so a whole buffer
# overshoots. The head is made weaker first, a size at a time, and a buffer is
# added only once the weakest head is not enough; the head then starts again
# from its strongest size.
set east_delays {}
set head_step 0
while {$east_first < $core_last - $east_skew_target} {
    incr head_step
    if {$head_step < [llength $east_head_sizes]} {
        $east_head swapMaster [[ord::get_db] findMaster [lindex $east_head_sizes $head_step]]
    } else {
        set head_step 0
        $east_head swapMaster [[ord::get_db] findMaster [lindex $east_head_sizes 0]]
        set name core_east_delay_[llength $east_delays]
        insert_clock_buffer $name $east_delay_buffer $east_root_net [list [[$block findInst [lindex [concat core_east_head $east_delays] end]] findITerm A]] $x $y
        lappend east_delays $name
    }
    estimate_parasitics -placement
    lassign [arrival_spread $east_pins] first east_mean east_last
    if {$first - $east_first < 0.1 && $head_step == 0} break
    set east_first $first
}
set_dont_touch [get_cells [concat core_east_root core_east_head $east_delays]]
puts [format "CTS east branch: %d registers, late arrival %.1f to %.1f ps (mean %.1f), head %s, %d delay buffers; main core tree %.1f to %.1f ps" \
    [llength $east_pins] $east_first $east_last $east_mean [[$east_head getMaster] getName] [llength $east_delays] $core_first $core_last]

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

# EAST OUTPUT CELLS
# Every picosecond of an east output's own path comes off the branch's room
# under the budget, so its register takes the kit's fastest scan flop and
# its port buffer a strong one, and repair leaves both as they are.
set east_cells {}
set outputs [get_ports -filter "direction == output" {pcie_rq_* pcie_cpl_*}]
foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![is_scan_flop $inst]} continue
    lappend east_cells [list $inst $east_output_flop]
}
foreach port $outputs {
    set driver [driver_inst [port_net $block $port]]
    if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        lappend east_cells [list $driver $east_port_buffer]
    }
}

# An output that passes the reset-forcing gate had its register's QN
# inverted and then ANDed with the gate's other input, two stages. One NOR2
# of QN and the inverted other input does the same in one stage.
set gates 0
foreach port $outputs {
    set buffer [driver_inst [port_net $block $port]]
    if {$buffer eq "NULL"} continue
    set gate [driver_inst [[$buffer findITerm A] getNet]]
    if {$gate eq "NULL" || ![string match AND2x* [[$gate getMaster] getName]]} continue
    set inverter ""
    set side ""
    foreach pin {A B} {
        set input_net [[$gate findITerm $pin] getNet]
        set driver [driver_inst $input_net]
        if {$driver ne "NULL" && [string match INVx* [[$driver getMaster] getName]] \
                && [is_scan_flop [driver_inst [[$driver findITerm A] getNet]]]} {
            set inverter $driver
        } else {
            set side $input_net
        }
    }
    if {$inverter eq "" || $side eq ""} continue
    set register_net [[$inverter findITerm A] getNet]
    set output_net [[$gate findITerm Y] getNet]
    lassign [$gate getLocation] x y
    set side_inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_SL] east_gate_${gates}_side]
    set side_net [odb::dbNet_create $block east_gate_${gates}_side_out]
    [$side_inverter findITerm A] connect $side
    [$side_inverter findITerm Y] connect $side_net
    set nor [odb::dbInst_create $block [[ord::get_db] findMaster NOR2x2_ASAP7_75t_SL] east_gate_$gates]
    odb::dbInst_destroy $gate
    [$nor findITerm A] connect $register_net
    [$nor findITerm B] connect $side_net
    [$nor findITerm Y] connect $output_net
    place_at $nor $x $y
    place_at $side_inverter $x $y
    set inverted_net [[$inverter findITerm Y] getNet]
    set loads 0
    foreach iterm [$inverted_net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    if {!$loads} {
        odb::dbInst_destroy $inverter
        odb::dbNet_destroy $inverted_net
    }
    lappend east_cells [list $nor NOR2x2_ASAP7_75t_SL]
    incr gates
}
puts "CTS $gates east outputs with the reset-forcing gate take one NOR2 for inverter and AND2"

foreach pair $east_cells {
    lassign $pair inst cell
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $cell]
    $inst setDoNotTouch 1
}
puts "CTS [llength $east_cells] east output registers and port buffers set to $east_output_flop and $east_port_buffer"

# Hold repair in SHIFT padded east outputs by their hold against the mean
# arrival, which every picosecond of their FULL setup from the pin pays for.
# The nets from each east output register's first gate to its port are held
# instead: in SHIFT the branch meets the core tree's mean, and the output
# path alone covers that hold. The register's own output also feeds its scan
# link and stays free.
# The input of a gate on an east output path that leads back to the
# register: the last one a scan flop drives, else the first one an inverter,
# buffer, NOR or AND drives; NULL where there is none.
proc east_path_input {inst} {
    set next NULL
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set source [driver_inst [$iterm getNet]]
        if {$source eq "NULL"} continue
        if {[is_scan_flop $source]} {
            set next [$iterm getNet]
        } elseif {$next eq "NULL" && [regexp {^(INV|BUF|NOR|AND)} [[$source getMaster] getName]]} {
            set next [$iterm getNet]
        }
    }
    return $next
}

set east_nets 0
foreach port $outputs {
    set net [port_net $block $port]
    while {$net ne "NULL"} {
        set driver [driver_inst $net]
        if {$driver eq "NULL" || [is_scan_flop $driver]} break
        $net setDoNotTouch 1
        incr east_nets
        set net [east_path_input $driver]
    }
}
puts "CTS $east_nets nets on the east output paths held against hold repair"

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
