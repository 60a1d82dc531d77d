# Scan twin of a flop master: DFFHQN becomes SDFH and DFFLQN becomes SDFL, same
# drive and threshold. Other masters have none.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
        return SDF${edge}x${drive}_$suffix
    }
    return ""
}

# Whether a cell is one of the kit's scan flops.
proc is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# Whether an instance name falls under one of the patterns kept out of scan.
proc scan_excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Replace a flop by its scan twin under the same name and nets. The twin has
# more pins than the flop, which swapMaster refuses.
proc swap_to_scan {block inst twin} {
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan rename $name
}

# Clock mux whose tree clocks a flop or latch, found through buffers,
# inverters and clock gates. Empty where the clock comes from elsewhere.
proc clock_tree_of {inst} {
    set iterm [$inst findITerm CLK]
    while {[set net [$iterm getNet]] ne "NULL"} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} break
        regexp {^[^.]*} [$driver getName] unit
        if {$unit in {u_core_clk u_det_clk u_apb_clk}} {
            return $unit
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$driver findITerm CLK]
        } elseif {[string match OR3* $master]} {
            # the east branch's copy of a mux's OR3 belongs to that mux's tree
            set iterm [$driver findITerm A]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set iterm [$driver findITerm A]
        } else {
            break
        }
    }
    return ""
}

# Flops in chain order: columns of equal count from west to east, each walked
# up its west half and down its east half in bands of the given height, so
# that a chain of one column starts and ends at the south edge.
proc scan_order {insts columns band} {
    set placed [lsort -integer -index 1 [lmap inst $insts {
        lassign [$inst getLocation] x y
        list $inst $x $y
    }]]
    set count [llength $placed]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $count / $columns}]
        set last [expr {($column + 1) * $count / $columns - 1}]
        set middle [expr {($first + $last + 1) / 2}]
        lappend order {*}[band_walk [lrange $placed $first [expr {$middle - 1}]] $band increasing]
        lappend order {*}[band_walk [lrange $placed $middle $last] $band decreasing]
    }
    return $order
}

proc band_walk {points band direction} {
    set bands [dict create]
    foreach point $points {
        dict lappend bands [expr {[lindex $point 2] / $band}] $point
    }
    set walk {}
    set eastward 1
    foreach key [lsort -integer -$direction [dict keys $bands]] {
        set row [lsort -integer -index 1 [dict get $bands $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend walk {*}[lmap point $row {lindex $point 0}]
        set eastward [expr {!$eastward}]
    }
    return $walk
}

# Cells of the chain from one scan input port to its output port, in shift
# order, through buffers and inverters. Returns the cells and the port that
# the chain reaches, or an empty port where it breaks off.
proc chain_cells {block port_in} {
    set cells {}
    set net [[$block findBTerm $port_in] getNet]
    while {$net ne "NULL"} {
        set next ""
        set waiting [list $net]
        while {[llength $waiting]} {
            set waiting [lassign $waiting net]
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [list $cells [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    set output [$inst findITerm Y]
                    if {[$output getNet] ne "NULL"} {
                        lappend waiting [$output getNet]
                    }
                } elseif {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                    set next $inst
                }
            }
        }
        if {$next eq "" || [lsearch -exact $cells $next] >= 0} break
        lappend cells $next
        set net [[$next findITerm [expr {[string match DLL* [[$next getMaster] getName]] ? "Q" : "QN"}]] getNet]
    }
    return [list $cells ""]
}

# Chain order once the clock tree stands: within each stretch of one tree,
# the flops of one leaf net follow each other, leaves taken in the order in
# which the stitched chain first reaches them, give or take a few (see
# leaf_order). The chain keeps its flops, its ends and its lockup latches
# with the flop ahead of each, and link buffers left without loads are
# removed. Returns the chain report
# lines.
proc restitch_by_leaf {block chains first_stages} {
    set report {}
    set removed 0
    for {set bit 0} {$bit < $chains} {incr bit} {
        lassign [chain_cells $block scan_in\[$bit\]] cells port
        if {$port ne "scan_out\[$bit\]"} {
            error "scan_in\[$bit\] does not reach scan_out\[$bit\]"
        }

        # CHAIN ENDS
        # The port buffer of scan_out is taken off the chain's last cell and
        # put on the new one. Buffers between them may also drive logic, so
        # they stay, and they go only if nothing else loads them.
        set head [[[lindex $cells 0] findITerm SI] getNet]
        set tail ""
        foreach iterm [[[$block findBTerm scan_out\[$bit\]] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set tail [[$iterm getInst] findITerm A]
            }
        }
        if {$tail eq ""} {
            error "scan_out\[$bit\] has no port buffer"
        }

        # NEW ORDER
        set order {}
        set segment {}
        foreach cell [concat $cells [list ""]] {
            if {$cell eq "" || [string match DLL* [[$cell getMaster] getName]]} {
                # A lockup latch keeps the flop before it and its clock.
                if {$cell ne ""} {
                    set last_before [lindex $segment end]
                    set segment [lrange $segment 0 end-1]
                }
                set leaves [dict create]
                foreach flop $segment {
                    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
                }
                foreach leaf [leaf_order $leaves] {
                    lappend order {*}[nearest_walk [dict get $leaves $leaf] [lindex $order end]]
                }
                if {$cell ne ""} {
                    lappend order $last_before $cell
                }
                set segment {}
            } else {
                lappend segment $cell
            }
        }
        set last [llength $order]
        while {$last > 0 && [scan_excluded [[lindex $order $last-1] getName] $first_stages]} {
            incr last -1
        }
        if {$last == 0} {
            error "chain $bit holds only synchronizer first stages"
        }
        set order [concat [lreplace $order $last-1 $last-1] [list [lindex $order $last-1]]]

        # STITCHING
        set old_nets [list [$tail getNet]]
        foreach cell $order {
            set input [chain_input $cell]
            lappend old_nets [$input getNet]
            $input disconnect
        }
        $tail disconnect
        set previous $head
        set trees {}
        foreach cell $order {
            if {![string match DLL* [[$cell getMaster] getName]] && [lindex $trees end] ne [clock_tree_of $cell]} {
                lappend trees [clock_tree_of $cell]
            }
            [chain_input $cell] connect $previous
            set previous [chain_output $cell]
        }
        $tail connect $previous

        # LINK BUFFERS WITHOUT LOADS
        while {[llength $old_nets]} {
            set old_nets [lassign $old_nets net]
            if {[$net isSpecial] || [llength [$net getBTerms]]} continue
            set loads 0
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                } elseif {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$loads || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} continue
            lappend old_nets [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
        }
        lappend report [format "%-3d %-22s %6d  %s  %s" $bit [join $trees +] \
            [llength [lsearch -all -inline -not -glob [lmap cell $order {[$cell getMaster] getName}] DLL*]] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
    puts "SCAN $removed link buffers without loads removed"
    return $report
}

proc chain_input {cell} {
    $cell findITerm [expr {[string match DLL* [[$cell getMaster] getName]] ? "D" : "SI"}]
}

proc chain_output {cell} {
    [$cell findITerm [expr {[string match DLL* [[$cell getMaster] getName]] ? "Q" : "QN"}]] getNet
}

# Leaves of one chain stretch in the order that the stitched chain first
# reaches them, except that each step picks, among the next few leaves, the
# one whose clock comes earliest against the leaf before it. A link into a
# later leaf needs hold buffers for the difference, a link into an earlier
# one none.
proc leaf_order {leaves} {
    global scan_leaf_window
    set arrivals [dict create]
    dict for {leaf flops} $leaves {
        dict set arrivals $leaf [get_property [get_pins [[lindex $flops 0] getName]/CLK] arrival_max_rise]
    }
    set waiting [dict keys $leaves]
    set order [list [lindex $waiting 0]]
    set waiting [lrange $waiting 1 end]
    while {[llength $waiting]} {
        set arrival [dict get $arrivals [lindex $order end]]
        set best 0
        set best_lag Inf
        for {set i 0} {$i < min($scan_leaf_window, [llength $waiting])} {incr i} {
            set lag [expr {max(0.0, [dict get $arrivals [lindex $waiting $i]] - $arrival)}]
            if {$lag < $best_lag} {
                set best $i
                set best_lag $lag
            }
        }
        lappend order [lindex $waiting $best]
        set waiting [lreplace $waiting $best $best]
    }
    return $order
}

# Flops of one leaf, each followed by the nearest one left, starting from the
# one nearest to the cell before them.
proc nearest_walk {flops previous} {
    if {$previous eq ""} {
        set previous [lindex $flops 0]
    }
    lassign [$previous getLocation] x y
    set walk {}
    while {[llength $flops]} {
        set best 0
        set best_distance Inf
        for {set i 0} {$i < [llength $flops]} {incr i} {
            lassign [[lindex $flops $i] getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        set next [lindex $flops $best]
        lappend walk $next
        set flops [lreplace $flops $best $best]
        lassign [$next getLocation] x y
    }
    return $walk
}
