source flow/setup.tcl
source flow/lib/scan.tcl
read_stage 3_place
set_routing_layers -signal $signal_layers

set db [ord::get_db]
set block [ord::get_db_block]

# FLOPS BY CLOCK TREE
set trees [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set tree [clock_tree_of $inst]
    if {$tree eq ""} {
        error "scan flop [$inst getName] is clocked by none of the three trees"
    }
    dict lappend trees $tree $inst
}
set sizes [lsort -integer -decreasing -index 1 [lmap {tree insts} $trees {list $tree [llength $insts]}]]
set mean [expr {double([tcl::mathop::+ {*}[lmap size $sizes {lindex $size 1}]]) / $scan_chains}]

# CHAINS PER TREE
# A tree gets chains of its own where their length comes out near the mean.
# The trees left over share the remaining chains, and a lockup latch joins
# two trees where one chain runs through both.
set groups {}
set shared {}
set remaining $scan_chains
foreach size $sizes {
    lassign $size tree count
    set chains [expr {max(1, round($count / $mean))}]
    if {abs($count / double($chains) - $mean) <= $scan_tree_share * $mean} {
        lappend groups [list $tree] $chains
        incr remaining -$chains
    } else {
        lappend shared $tree
    }
}
if {[llength $shared] && $remaining < 1} {
    error "no chain is left for [join $shared {, }]"
} elseif {[llength $shared]} {
    lappend groups $shared $remaining
} elseif {$remaining} {
    error "the trees take [expr {$scan_chains - $remaining}] chains, not $scan_chains"
}

# CHAIN ORDER
set band [expr {round($scan_band * [[$db getTech] getDbUnitsPerMicron])}]
set chains {}
foreach {group count} $groups {
    set order {}
    foreach tree $group {
        set insts [dict get $trees $tree]
        set columns [expr {max(1, round([llength $insts] / $mean))}]
        lappend order {*}[scan_order $insts $columns $band]
    }
    set length [llength $order]
    for {set i 0} {$i < $count} {incr i} {
        set chain [lrange $order [expr {$i * $length / $count}] [expr {($i + 1) * $length / $count - 1}]]

        # A synchronizer's first stage must feed its second stage alone, so the
        # chain ends on the nearest flop before it that is not one.
        set last [llength $chain]
        while {$last > 0 && [scan_excluded [[lindex $chain $last-1] getName] $scan_first_stages]} {
            incr last -1
        }
        if {$last == 0} {
            error "chain of [join $group {, }] holds only synchronizer first stages"
        }
        set chain [concat [lreplace $chain $last-1 $last-1] [list [lindex $chain $last-1]]]
        lappend chains [list [lindex [[lindex $chain 0] getLocation] 0] $chain]
    }
}
set chains [lmap entry [lsort -integer -index 0 $chains] {lindex $entry 1}]

# SCAN ENABLE AND MODE
# Neither port gets a port buffer, since both are under case analysis.
set enable_buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $scan_port_buffer -net scan_en \
    -buffer_name scan_en_port -net_name scan_en_tree]]]
set enable [[$enable_buffer findITerm Y] getNet]
insert_buffer -buffer_cell $scan_port_buffer -net scan_mode -buffer_name scan_mode_port -net_name scan_mode_tree

# STITCHING
set latch_master [$db findMaster $lockup_latch]
set latches 0
set links 0
set report {}
set bit 0
foreach chain $chains {
    set previous [[$block findBTerm scan_in\[$bit\]] getNet]
    set previous_inst ""
    set previous_tree ""
    set passed {}
    foreach inst $chain {
        set tree [clock_tree_of $inst]
        if {$previous_tree ne "" && $tree ne $previous_tree} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_$latches]
            incr latches
            lassign [$previous_inst getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous [odb::dbNet_create $block scan_link_$links]
            incr links
            [$latch findITerm Q] connect $previous
        }
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $enable
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block scan_link_$links]
            incr links
        }
        set previous [$output getNet]
        set previous_inst $inst
        set previous_tree $tree
        if {[lindex $passed end] ne $tree} {
            lappend passed $tree
        }
    }

    # The output port keeps its buffer, which held it low until now.
    set port_net [[$block findBTerm scan_out\[$bit\]] getNet]
    set port_buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq ""} {
        error "scan_out\[$bit\] has no port buffer"
    }
    set input [$port_buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    insert_buffer -buffer_cell $scan_port_buffer -net scan_in\[$bit\] -buffer_name scan_in_port -net_name scan_in_buffered
    lappend report [format "%-3d %-22s %6d  %s  %s" $bit [join $passed +] [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr bit
}
puts "SCAN [llength $chains] chains, $latches lockup latches, mean length [format %.1f $mean]"

# ENABLE TREE AND LEGALIZATION
global_connect
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# SUPPLY PINS
# The grid check sees only the grid's own shapes, so every cell's supply pins
# are checked for a net here.
set supplies 0
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        incr supplies
        if {[$iterm getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {!$supplies || [llength $unconnected]} {
    error "[llength $unconnected] of $supplies supply pins are unconnected: [lrange $unconnected 0 4]"
}
puts "SCAN $supplies supply pins on their nets"

# REPORTS
set fh [open $layout_dir/3b_scan_chains.rpt w]
puts $fh "chain tree                   length  first  last"
puts $fh [join $report \n]
close $fh
foreach line $report {
    puts "SCAN chain $line"
}
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 3b_scan
write_verilog $layout_dir/3b_scan.v
