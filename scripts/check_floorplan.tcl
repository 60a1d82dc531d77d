source flow/setup.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl

# The clock tree stage, another stage given in CHECK_STAGE, or a DEF given in
# CHECK_DEF.
if {[info exists ::env(CHECK_DEF)]} {
    read_def $::env(CHECK_DEF)
    read_sdc $main_sdc
} else {
    read_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "4_cts"}]
}

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc um {value} {
    expr {double($value) / $::dbu}
}

proc verdict {name passed detail} {
    if {$passed} {
        puts "CHECK $name pass: $detail"
    } else {
        puts "CHECK $name FAIL: $detail"
        incr ::failures
    }
}

# OUTLINE AND UTILIZATION
set width [um [$core dx]]
set height [um [$core dy]]
set aspect [expr {$height / $width}]
verdict outline [expr {abs($aspect - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
    [format "core %.2f x %.2f um, height over width %.3f (%.2f)" $width $height $aspect $aspect_ratio]

# Fill and decap cells placed after routing are not counted.
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $filler_cells} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
set used [expr {($cell_area + $macro_area) / ($width * $height)}]
verdict utilization [expr {$used >= $utilization && $used <= $utilization + 0.12}] \
    [format "%.3f of the core after placement, cells %.0f um2 and macros %.0f um2 (floorplan %.2f, at most %.2f), %.4f without the %.1f um2 of spares" \
        $used $cell_area $macro_area $utilization [expr {$utilization + 0.12}] \
        [expr {$used - $spare_area / ($width * $height)}] $spare_area]

# MACROS
set macro_rules {
    fakeram7_64x256 R0
    fakeram7_128x64 R0
    fakeram7_256x32 R0
    fakeregfile_64x64 MY
}
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_rules $master]} continue
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    verdict "macro [$inst getName]" [expr {[$inst getOrient] eq [dict get $macro_rules $master] && $inside && [$inst isFixed]}] \
        [format "%s %s at %.2f %.2f, fixed %d, inside the core %d" $master [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [$inst isFixed] $inside]
    if {$master eq "fakeram7_64x256"} {
        lappend banks $box
    }
}

# Two banks stacked flush with the bottom edge and two with the top. The gap
# between the pairs is the channel.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set lower [lmap box $banks {if {[$box yMax] > $middle} continue; set box}]
set upper [lmap box $banks {if {[$box yMin] < $middle} continue; set box}]
set stacks 0
if {[llength $lower] == 2 && [llength $upper] == 2} {
    set lower_bottom [tcl::mathfunc::min {*}[lmap box $lower {$box yMin}]]
    set lower_top [tcl::mathfunc::max {*}[lmap box $lower {$box yMax}]]
    set upper_bottom [tcl::mathfunc::min {*}[lmap box $upper {$box yMin}]]
    set upper_top [tcl::mathfunc::max {*}[lmap box $upper {$box yMax}]]
    set height [[lindex $lower 0] dy]
    set stacks [expr {[um [expr {$lower_bottom - [$core yMin]}]] <= 0.5 && [um [expr {[$core yMax] - $upper_top}]] <= 0.5 &&
                      [um [expr {$lower_top - $lower_bottom - 2 * $height}]] <= 0.5 && [um [expr {$upper_top - $upper_bottom - 2 * $height}]] <= 0.5}]
    set channel [um [expr {$upper_bottom - $lower_top}]]
} else {
    set channel 0.0
}
verdict "stream buffer" [expr {$stacks && $channel >= $min_channel}] \
    [format "%d banks in the lower pair and %d in the upper, stacked flush %d, channel %.2f um (at least %.1f)" \
        [llength $lower] [llength $upper] $stacks $channel $min_channel]

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
            [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            lappend intruders [$inst getName]
        }
    }
}
verdict keep-outs [expr {![llength $intruders]}] \
    "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

# PINS
# Each pin on its edge and layers, and each bus in bit order along the edge.
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    } else {
        set edge inside
    }
    list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $edge
}

set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set misplaced {}
set unordered {}
foreach {pattern edge layers half} {
    pcie_rq_* east {M4 M6} upper
    pcie_cpl_* east {M4 M6} lower
    det_* west {M4 M6} any
    apb_* south {M5 M7} any
    irq* south {M5 M7} any
    scan_* south {M5 M7} any
} {
    set previous {}
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
        lassign [pin_place $port] layer x y side
        if {$side ne $edge || $layer ni $layers || ($half eq "upper" && $y < $middle_y) || ($half eq "lower" && $y > $middle_y)} {
            lappend misplaced "$port ($side $layer)"
        }
        regexp {^(.*)\[(\d+)\]$} $port -> bus bit
        if {[info exists bit] && [dict exists $previous $bus]} {
            set along [expr {$edge in {east west} ? $y : $x}]
            lassign [dict get $previous $bus] last_bit last_along direction
            set step [expr {$along > $last_along ? 1 : -1}]
            if {$direction ne "" && $step != $direction} {
                lappend unordered $bus
            }
            dict set previous $bus [list $bit $along $step]
        } elseif {[info exists bit]} {
            dict set previous $bus [list $bit [expr {$edge in {east west} ? $y : $x}] ""]
        }
        unset -nocomplain bit bus
    }
}
verdict "pin sides" [expr {![llength $misplaced]}] "[llength $misplaced] pins off their edge, half or layers [lrange $misplaced 0 4]"
set unordered [lsort -unique $unordered]
verdict "bit order" [expr {![llength $unordered]}] "[llength $unordered] buses out of bit order [lrange $unordered 0 4]"
lassign [pin_place scan_clk] layer x y side
set offset [um [expr {$x - ([$die xMin] + [$die xMax]) / 2}]]
verdict "scan clock pin" [expr {$side eq "south" && abs($offset) <= 5.0}] [format "%.2f um from the middle of the south edge" $offset]

# EAST PORT FLOPS
set strip [expr {[$core xMax] - round($east_strip * $dbu)}]
set outside {}
set count 0
foreach cell [concat \
    [get_fanout -from [get_ports -filter "direction == input" {pcie_rq_* pcie_cpl_*}] -flat -only_cells -endpoints_only] \
    [get_fanin -to [get_ports -filter "direction == output" {pcie_rq_* pcie_cpl_*}] -flat -only_cells -startpoints_only]] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    incr count
    if {[[$inst getBBox] xMin] < $strip} {
        lappend outside [$inst getName]
    }
}
verdict "east port flops" [expr {$count > 0 && ![llength $outside]}] \
    "[llength $outside] of $count outside the $east_strip um east strip [lrange $outside 0 2]"

# SCAN
set plain {}
set scan 0
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan
    } elseif {[string match ICG* $master]} {
        incr gates
    } elseif {[scan_twin $master] ne "" && ![scan_excluded [$inst getName] $scan_exclude]} {
        lappend plain [$inst getName]
    }
}
verdict "scan flops" [expr {$scan > 0 && ![llength $plain]}] "$scan scan flops, [llength $plain] flops left plain outside the clock muxes [lrange $plain 0 2]"

# SCAN CHAINS
# Each chain is traced from its input port through the database, so a link
# that stitching left out or a later stage cut shows here.
set chained [dict create]
set lengths {}
set broken {}
set crossings {}
set latches 0
set ends {}
for {set bit 0} {$bit < $scan_chains} {incr bit} {
    lassign [chain_cells $block scan_in\[$bit\]] cells port
    if {$port ne "scan_out\[$bit\]"} {
        lappend broken "scan_in\[$bit\] to [expr {$port eq "" ? "nothing" : $port}]"
    }
    set flops 0
    set tree ""
    set latch_tree ""
    foreach cell $cells {
        if {[string match DLL* [[$cell getMaster] getName]]} {
            set latch_tree [clock_tree_of $cell]
            incr latches
            continue
        }
        set previous $tree
        set tree [clock_tree_of $cell]
        if {$previous ne "" && $tree ne $previous && $latch_tree ne $previous} {
            lappend crossings "chain $bit from $previous to $tree at [$cell getName]"
        }
        set latch_tree ""
        dict incr chained [$cell getName]
        incr flops
    }
    if {[llength $cells] && [scan_excluded [[lindex $cells end] getName] $scan_first_stages]} {
        lappend ends "chain $bit on [[lindex $cells end] getName]"
    }
    lappend lengths $flops
}
set twice [dict size [dict filter $chained script {name count} {expr {$count > 1}}]]
verdict "scan chains" [expr {![llength $broken] && !$twice && [dict size $chained] == $scan}] \
    "$scan_chains chains hold [dict size $chained] of $scan scan flops, $twice twice, [llength $broken] broken [lrange $broken 0 2]"
verdict "chain trees" [expr {![llength $crossings]}] \
    "$latches lockup latches, [llength $crossings] changes of clock tree without one [lrange $crossings 0 2]"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
verdict "chain lengths" [expr {$shortest > 0 && $longest <= (1.0 + $scan_balance) * $shortest}] \
    [format "%d to %d flops, longest %.1f%% over the shortest (at most %.0f%%)" $shortest $longest \
        [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 0.0}] [expr {100 * $scan_balance}]]
verdict "chain ends" [expr {![llength $ends]}] "[llength $ends] chains end on a synchronizer first stage [lrange $ends 0 2]"

# The enable reaches every scan flop and clock gate through a buffer tree.
set port_net [[$block findBTerm scan_en] getNet]
set port_loads 0
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        incr port_loads
    }
}
set waiting [list $port_net]
set enabled 0
set buffers 0
set widest 0
while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            incr buffers
            lappend waiting [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            incr enabled
        }
    }
    set widest [expr {max($widest, $loads)}]
}
verdict "scan enable" [expr {$port_loads == 1 && $enabled == $scan + $gates}] \
    "$enabled of [expr {$scan + $gates}] scan flops and clock gates through $buffers buffers, at most $widest loads a net"

# SPARES
# Every island of the grid and both east groups, counted by kind against the
# settings. Kinds, not cells, are counted because repair may resize a spare
# flop.
proc spare_kinds {mix} {
    set kinds [dict create]
    foreach {cell count} $mix {
        regexp {^([A-Z]+[0-9]*)x} $cell -> kind
        dict incr kinds [string tolower $kind] $count
    }
    return $kinds
}

set planned [dict create]
for {set index 0} {$index < $spare_islands} {incr index} {
    dict set planned [format %02d $index] [spare_kinds $spare_mix]
}
foreach name {east_south east_north} {
    dict set planned $name [spare_kinds $spare_east_mix]
}
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_([a-z]+[0-9]*)_[0-9]+$} [$inst getName] -> island kind]} {
        dict lappend spares $island $inst
    }
}
set missing {}
set short {}
set extra {}
set planned_cells 0
dict for {island kinds} $planned {
    incr planned_cells [tcl::mathop::+ {*}[dict values $kinds]]
    if {![dict exists $spares $island]} {
        lappend missing $island
        continue
    }
    set counted [dict create]
    foreach inst [dict get $spares $island] {
        regexp {_([a-z]+[0-9]*)_[0-9]+$} [$inst getName] -> kind
        dict incr counted $kind
    }
    foreach kind [lsort -unique [concat [dict keys $kinds] [dict keys $counted]]] {
        set want [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
        set have [expr {[dict exists $counted $kind] ? [dict get $counted $kind] : 0}]
        if {$want != $have} {
            lappend short "$island $kind $have of $want"
        }
    }
}
foreach island [dict keys $spares] {
    if {![dict exists $planned $island]} {
        lappend extra $island
    }
}
set spare_count [tcl::mathop::+ 0 {*}[lmap {island insts} $spares {llength $insts}]]
verdict spares [expr {![llength $missing] && ![llength $short] && ![llength $extra]}] \
    "[expr {[dict size $planned] - [llength $missing]}] of [dict size $planned] islands, $spare_count of $planned_cells cells,\
 islands missing [llength $missing] [lrange $missing 0 4], kinds off [llength $short] [lrange $short 0 4], unplanned [llength $extra] [lrange $extra 0 4]"

# Each island stays together, the grid's clear of the bank pin strips and the
# east strip, and each east group in the east strip and its own half.
set east_edge [expr {[$core xMax] - round($east_strip * $dbu)}]
set strips {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set box [$inst getBBox]
    lappend strips [list [expr {[$box xMin] - round(($macro_halo + $spare_bank_strip) * $dbu)}] [$box yMin] [$box xMin] [$box yMax]]
}
set astray {}
dict for {island insts} $spares {
    set boxes [lmap inst $insts {$inst getBBox}]
    set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set spread [um [expr {max($right - $left, $top - $bottom)}]]
    if {$spread > $spare_pitch / 4} {
        lappend astray [format "%s over %.1f um" $island $spread]
        continue
    }
    if {[string match east_* $island]} {
        set upper [expr {$bottom > $middle_y}]
        if {$left < $east_edge || $upper != ($island eq "east_north")} {
            lappend astray "$island off its strip or half"
        }
        continue
    }
    if {$right > $east_edge} {
        lappend astray "$island in the east strip"
    }
    foreach strip $strips {
        lassign $strip strip_left strip_bottom strip_right strip_top
        if {$right > $strip_left && $left < $strip_right && $top > $strip_bottom && $bottom < $strip_top} {
            lappend astray "$island in a bank pin strip"
        }
    }
}
verdict "spare places" [expr {![llength $astray]}] "[llength $astray] islands scattered or out of place [lrange $astray 0 4]"

# Spare gates and flops take their inputs from a tie cell of their own island.
set untied {}
dict for {island insts} $spares {
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin ne "D"} continue
            set driver [expr {[$iterm getNet] eq "NULL" ? "NULL" : [driver_inst [$iterm getNet]]}]
            if {$driver eq "NULL" || ![string match spare_${island}_tie* [$driver getName]]} {
                lappend untied [$inst getName]/$pin
            }
        }
    }
}
verdict "spare ties" [expr {![llength $untied]}] "[llength $untied] spare inputs not on their island's tie cell [lrange $untied 0 4]"

# Spare flops on their domain's tree in proportion to its registers, and the
# east groups' on the east branch.
set registers [dict create]
set spare_flops [dict create]
set off_tree {}
set east_net [$block findNet core_east_clk]
set east_sinks [expr {$east_net eq "NULL" ? {} : [tree_sinks $east_net]}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$inst findITerm CLK] eq "NULL" || [string match ICG* [$master getName]]} continue
    set tree [clock_tree_of $inst]
    if {![string match spare_* [$inst getName]]} {
        dict incr registers $tree
        continue
    }
    if {$tree eq "" || ([string match spare_east_* [$inst getName]] && "[$inst getName]/CLK" ni $east_sinks)} {
        lappend off_tree [$inst getName]
    }
    dict incr spare_flops $tree
}
set total_registers [tcl::mathop::+ {*}[dict values $registers]]
set total_spares [tcl::mathop::+ 0 {*}[dict values $spare_flops]]
set shares {}
set uneven 0
foreach tree {u_core_clk u_det_clk u_apb_clk} {
    set have [expr {[dict exists $spare_flops $tree] ? [dict get $spare_flops $tree] : 0}]
    set share [expr {double($total_spares) * [dict get $registers $tree] / $total_registers}]
    if {abs($have - $share) > 1.0} {
        incr uneven
    }
    lappend shares [format "%s %d (%.1f)" $tree $have $share]
}
verdict "spare flops" [expr {$total_spares > 0 && !$uneven && ![llength $off_tree]}] \
    "[join $shares {, }] against the registers' shares, [llength $off_tree] off their tree or branch [lrange $off_tree 0 2]"

# THRESHOLD VOLTAGES
set logic 0
set fast 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr logic
    if {[string match *_ASAP7_75t_SL $master]} {
        incr fast
    }
}
verdict "slvt share" [expr {$fast <= 0.25 * $logic}] [format "%d of %d cells are SLVT, %.1f%% (at most 25%%)" $fast $logic [expr {100.0 * $fast / $logic}]]

# ROUTING LAYERS
set top_signal [lindex [split $signal_layers -] 1]
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in {M8 M9} && [$bterm getSigType] ni {POWER GROUND}} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
set top_clock [lindex [split $clock_layers -] 1]
verdict "routing layers" [expr {$top_signal eq "M7" && $top_clock in {M5 M6 M7} && ![llength $high_pins]}] \
    "signals on $signal_layers, clocks on $clock_layers, [llength $high_pins] signal pins on M8 or M9"

exit [expr {$failures > 0}]
