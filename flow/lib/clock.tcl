# Name of the net that a cell's output drives.
proc driven_net {cell} {
    get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

# Clock nets of the tree below a root net, each with the place of its driver:
# {net x y}, for the nets that drive a register or macro clock pin. Branches
# behind clock gates are left out, since their clock stops with the enable.
proc clock_leaf_nets {root} {
    set leaves {}
    set waiting [list $root]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                incr sinks
            } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend waiting [$output getNet]
                    }
                }
            } elseif {![string match ICG* [$master getName]]} {
                incr sinks
            }
        }
        if {$sinks && $net ne $root} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lassign [$iterm getAvgXY] found x y
                    lappend leaves [list $net $x $y]
                }
            }
        }
    }
    return $leaves
}

# The leaf net whose driver is nearest to a point.
proc nearest_leaf {leaves x y} {
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Move a clock mux's combining gates to the middle of the registers of its
# tree, clear of macros, in one row side by side, and fix them there.
proc place_clock_mux {mux halo} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set root_gate [get_cells -filter "ref_name =~ OR3x*" $mux.*]
    set root_net [$block findNet [get_full_name [get_nets -of_objects [get_pins -of_objects $root_gate -filter "direction == output"]]]]

    # Registers behind clock gates count too: with most of a domain gated, the
    # root's own sinks lie off its middle.
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach name [tree_sinks $root_net] {
        set inst [$block findInst [file dirname $name]]
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]

    # Off any macro and its halo, by the shortest way.
    set margin [expr {round(($halo + 1.0) * $dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set left [expr {[$box xMin] - $margin}]
        set right [expr {[$box xMax] + $margin}]
        set bottom [expr {[$box yMin] - $margin}]
        set top [expr {[$box yMax] + $margin}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set ways [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
            [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -integer -index 0 $ways] 0] distance x y
    }

    # Into the row segment under the point, whole, past any fixed cell such as a tap.
    set gates [lmap gate [get_cells -filter "ref_name =~ AND2x*_ASAP7_75t_SL || ref_name =~ OR3x*_ASAP7_75t_SL" $mux.*] {
        $block findInst [get_full_name $gate]
    }]
    set total [tcl::mathop::+ {*}[lmap inst $gates {[$inst getMaster] getWidth}]]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
        set site [[$row getSite] getWidth]
        set x [expr {min($x, [$box xMax] - $total - 4 * $site)}]
        set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
        set y [$box yMin]
        set orient [$row getOrient]
        break
    }
    foreach inst $gates {
        set width [[$inst getMaster] getWidth]
        foreach other [$block getInsts] {
            if {[$other getPlacementStatus] ni {FIRM LOCKED COVER} || [[$other getMaster] isBlock]} continue
            set box [$other getBBox]
            if {[$box yMin] == $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
                set x [$box xMax]
            }
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width}]
    }
    puts [format "PLACE %s combining gates at %.2f %.2f, the middle of %d sinks" $mux [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count]
}

# Put a cell at a point, in the row and on the site under it, with the row's
# orientation. Detailed placement legalizes it later.
proc place_at {inst x y} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
        set site [[$row getSite] getWidth]
        set x [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}] [$box yMin]
        $inst setPlacementStatus PLACED
        return
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Insert a buffer that drives the given sink pins from a net. The buffer and
# its new net take the name given, and the net is marked as a clock net.
proc insert_clock_buffer {name cell source_net sink_iterms x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]

    # The net takes its own name, since a netlist reader refuses a cell and a
    # wire of one name.
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK

    # The mux gates and the scan clock net are dont_touch for repair, which
    # odb also holds against a move of their pins.
    $source_net setDoNotTouch 0
    foreach sink $sink_iterms {
        set owner [$sink getInst]
        set held [$owner isDoNotTouch]
        $owner setDoNotTouch 0
        if {[$sink getNet] ne "NULL"} {
            [$sink getNet] setDoNotTouch 0
            $sink disconnect
        }
        $sink connect $net
        $owner setDoNotTouch $held
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $source_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    place_at $inst $x $y
    return $inst
}

# A chain of buffers from a clock port to the pins of one mux, the first
# beside the port and then one every step along an L-shaped way that leaves
# the port's edge at right angles and ends at the first pin.
proc buffer_clock_leg {port_name sink_iterms cell step prefix} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set bterm [$block findBTerm $port_name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set from_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set from_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [[lindex $sink_iterms 0] getAvgXY] found to_x to_y
    set across [expr {$from_x <= [$die xMin] || $from_x >= [$die xMax]}]
    set first [expr {$across ? abs($to_x - $from_x) : abs($to_y - $from_y)}]
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set step [expr {round($step * $dbu)}]
    set inset [expr {round(2.0 * $dbu)}]
    set count [expr {max(1, int(ceil(double($length - $inset) / $step)))}]
    set points {}
    for {set i 0} {$i < $count} {incr i} {
        set along [expr {$inset + $i * ($length - $inset) / $count}]
        if {$along <= $first} {
            set x [expr {$across ? $from_x + ($to_x > $from_x ? $along : -$along) : $from_x}]
            set y [expr {$across ? $from_y : $from_y + ($to_y > $from_y ? $along : -$along)}]
        } else {
            set rest [expr {$along - $first}]
            set x [expr {$across ? $to_x : $from_x + ($to_x > $from_x ? $rest : -$rest)}]
            set y [expr {$across ? $from_y + ($to_y > $from_y ? $rest : -$rest) : $to_y}]
        }
        lappend points [list [expr {round($x)}] [expr {round($y)}]]
    }

    # Built from the mux backwards, so that each buffer drives the next.
    set net [$bterm getNet]
    set sinks $sink_iterms
    set names {}
    for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
        lassign [lindex $points $i] x y
        set inst [insert_clock_buffer ${prefix}_$i $cell $net $sinks $x $y]
        set sinks [lmap iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        lappend names ${prefix}_$i
    }
    return $names
}

# The net that drives a cell's input.
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The cell that drives a net, or NULL for a port.
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The net on a top-level port, or NULL where none is connected.
proc port_net {block port} {
    return [[$block findBTerm [get_name $port]] getNet]
}

# Hang a macro clock pin on buffers of its own, fed from the tree net some
# levels above the nearest register leaf. The buffers stand in a line from
# that net's driver to the pin, outside the halo, at most step apart: one
# buffer beside the pin left its input edge at over 100 ps at the far end of
# an upper-level tree net, and one beside the driver the pin's own edge.
proc hang_macro_clock {iterm leaves levels cell halo step} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    set net [nearest_leaf $leaves $x $y]
    for {set level 0} {$level < $levels} {incr level} {
        set driver [driver_inst $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
        set net [input_net $driver]
    }
    set macro [$iterm getInst]
    set box [$macro getBBox]
    set outside [expr {round(($halo + 1.0) * $dbu)}]
    set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $outside : [$box xMax] + $outside}]
    set driver_x $x
    set driver_y $y
    set driver [driver_inst $net]
    if {$driver ne "NULL"} {
        lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
    }
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set count [expr {max(1, int(ceil(double($distance) / ($step * $dbu))))}]
    set name "clock_[string map {. _ [ _ ] _ \\ {}} [$macro getName]]_[[$iterm getMTerm] getName]"
    set names {}
    set sink $iterm
    for {set index 0} {$index < $count} {incr index} {
        set buffer_name [expr {$index ? "${name}_$index" : $name}]
        set at_x [expr {$x + ($driver_x - $x) * $index / $count}]
        set at_y [expr {$y + ($driver_y - $y) * $index / $count}]
        set inst [insert_clock_buffer $buffer_name $cell $net [list $sink] $at_x $at_y]
        set sink [$inst findITerm A]
        lappend names $buffer_name
    }
    return [list $names [$net getName] $level]
}

# Clock pins of the registers and macros below a root net, through the tree's
# buffers, inverters and clock gates.
proc tree_sinks {root} {
    set sinks {}
    set waiting [list $root]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$master isBlock] && [regexp {^(BUF|INV|ICG|HB)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend waiting [$output getNet]
                    }
                }
            } else {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

# Mean and latest late arrival of the clock at the sinks of a mux's tree.
proc tree_arrivals {mux} {
    set root [[ord::get_db_block] findNet [driven_net [get_cells -filter "ref_name =~ OR3x*" $mux.*]]]
    set sum 0.0
    set latest 0.0
    set count 0
    foreach name [tree_sinks $root] {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival > 1e6} continue
        set sum [expr {$sum + $arrival}]
        set latest [expr {max($latest, $arrival)}]
        incr count
    }
    list [expr {$sum / max($count, 1)}] $latest
}

# Registers of the east port: the first registers behind the east inputs and
# the last ones before the east outputs, found through the netlist.
proc east_port_registers {} {
    set block [ord::get_db_block]
    set inputs [get_ports -filter "direction == input" {pcie_rq_* pcie_cpl_*}]
    set outputs [get_ports -filter "direction == output" {pcie_rq_* pcie_cpl_*}]
    set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
        [get_fanin -to $outputs -startpoints_only -only_cells]]
    set names {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {$name eq ""} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
        lappend names $name
    }
    return [lsort -unique $names]
}

# Late arrivals at the slow corner over a list of clock pin names: earliest,
# mean and latest.
proc arrival_spread {pins} {
    set arrivals {}
    foreach name $pins {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival < 1e6} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        return {0 0 0}
    }
    list [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::max {*}$arrivals]
}
