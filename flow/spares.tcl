source flow/lib/scan.tcl

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_pitch [[[lindex [$block getRows] 0] getBBox] dy]

# KEEP-OUTS
# Macros with their halos, the pin strip west of each stream-buffer bank and
# the east strip, which gets groups of its own.
set margin [expr {round(($macro_halo + $spare_clearance) * $dbu)}]
set strip [expr {round($spare_bank_strip * $dbu)}]
set east_edge [expr {[$core xMax] - round($east_strip * $dbu)}]
set keepouts [list [list [expr {$east_edge - $margin}] [$core yMin] [$core xMax] [$core yMax]]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend keepouts [list [expr {[$box xMin] - $margin - $strip}] [expr {[$box yMin] - $margin}] \
            [$box xMin] [expr {[$box yMax] + $margin}]]
    }
}

proc island_width {mix} {
    set width 0
    foreach {cell count} $mix {
        incr width [expr {$count * [[[ord::get_db] findMaster $cell] getWidth]}]
    }
    return $width
}

# An island stands in two rows, so its box is half its cells' width across.
set half_width [expr {[island_width $spare_mix] / 4 + $margin}]
set half_height [expr {$row_pitch + round($spare_clearance * $dbu)}]

proc site_free {x y} {
    global keepouts half_width half_height core
    if {$x - $half_width < [$core xMin] || $x + $half_width > [$core xMax] ||
        $y - $half_height < [$core yMin] || $y + $half_height > [$core yMax]} {
        return 0
    }
    foreach box $keepouts {
        lassign $box left bottom right top
        if {$x + $half_width > $left && $x - $half_width < $right && $y + $half_height > $bottom && $y - $half_height < $top} {
            return 0
        }
    }
    return 1
}

# TILES
set pitch [expr {round($spare_pitch * $dbu)}]
set grid_width [expr {$east_edge - [$core xMin]}]
set columns [expr {max(1, round(double($grid_width) / $pitch))}]
set rows [expr {max(1, round(double([$core dy]) / $pitch))}]
set tile_width [expr {$grid_width / $columns}]
set tile_height [expr {[$core dy] / $rows}]

# Cells, their units and each domain's registers per tile.
set domains {u_core_clk core u_det_clk detector u_apb_clk apb}
set cells [dict create]
set units [dict create]
set registers [dict create]
set domain_registers [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
    lassign [$inst getLocation] x y
    set column [expr {($x - [$core xMin]) / $tile_width}]
    set row [expr {($y - [$core yMin]) / $tile_height}]
    if {$column >= $columns || $row >= $rows} continue
    set tile [list $column $row]
    dict incr cells $tile
    regexp {^[^.]*} [$inst getName] unit
    dict incr units [list $tile $unit]
    if {[$master isSequential] && [$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
        set tree [clock_tree_of $inst]
        if {$tree ne ""} {
            dict incr registers [list $tile $tree]
            dict incr domain_registers $tree
        }
    }
}
set mean [expr {double([tcl::mathop::+ {*}[dict values $cells]]) / ($columns * $rows)}]

# The free point of a tile nearest to a target, on a 1 um grid; empty where
# the tile has none.
proc free_point {column row target_x target_y} {
    global core tile_width tile_height dbu
    set step $dbu
    set best {}
    set best_distance Inf
    set left [expr {[$core xMin] + $column * $tile_width}]
    set bottom [expr {[$core yMin] + $row * $tile_height}]
    for {set x [expr {$left + $step / 2}]} {$x < $left + $tile_width} {incr x $step} {
        for {set y [expr {$bottom + $step / 2}]} {$y < $bottom + $tile_height} {incr y $step} {
            set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
            if {$distance < $best_distance && [site_free $x $y]} {
                set best [list $x $y]
                set best_distance $distance
            }
        }
    }
    return $best
}

# GRID ISLANDS
# One island a tile with logic, at the free point nearest its middle. The
# tiles with the most cells then get a second island, each of the two a
# quarter of the tile above and below the middle, until the planned count.
set sites {}
set ranked {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set tile [list $column $row]
        set count [expr {[dict exists $cells $tile] ? [dict get $cells $tile] : 0}]
        if {$count < $spare_min_share * $mean} continue
        set middle_x [expr {[$core xMin] + $column * $tile_width + $tile_width / 2}]
        set middle_y [expr {[$core yMin] + $row * $tile_height + $tile_height / 2}]
        set point [free_point $column $row $middle_x $middle_y]
        if {![llength $point]} continue
        dict set sites $tile [list $point]
        lappend ranked [list $tile $count $middle_x $middle_y]
    }
}
set placed [dict size $sites]
if {$placed > $spare_islands} {
    error "the grid has $placed tiles with logic, more than the $spare_islands islands planned: a larger spare_pitch is needed"
}
foreach entry [lsort -integer -decreasing -index 1 $ranked] {
    if {$placed >= $spare_islands} break
    lassign $entry tile count middle_x middle_y
    set quarter [expr {$tile_height / 4}]
    set lower [free_point {*}$tile $middle_x [expr {$middle_y - $quarter}]]
    set upper [free_point {*}$tile $middle_x [expr {$middle_y + $quarter}]]
    if {![llength $lower] || ![llength $upper] || $lower eq $upper} continue
    dict set sites $tile [list $lower $upper]
    incr placed
}
if {$placed < $spare_islands} {
    error "only $placed spare islands found room, $spare_islands are planned"
}

# ISLAND NAMES
# Numbered from the south-west corner, row by row.
set islands {}
dict for {tile points} $sites {
    foreach point $points {
        lappend islands [list $tile {*}$point]
    }
}
set islands [lsort -integer -index {0 1} [lsort -integer -index 1 $islands]]

# SPARE FLOPS BY DOMAIN
# The detector and APB domains get flops in proportion to their registers,
# in the islands whose tiles hold most of those registers. The core domain
# takes the rest, the east groups' flops among them.
proc flop_count {mix} {
    set count 0
    foreach {cell number} $mix {
        if {[string match SDF* $cell]} {
            incr count $number
        }
    }
    return $count
}
set island_flops [flop_count $spare_mix]
set east_flops [expr {2 * [flop_count $spare_east_mix]}]
set total_flops [expr {[llength $islands] * $island_flops + $east_flops}]
set total_registers [tcl::mathop::+ {*}[dict values $domain_registers]]
set owners [lrepeat [llength $islands] {}]
foreach mux {u_det_clk u_apb_clk} {
    set quota [expr {round(double($total_flops) * [dict get $domain_registers $mux] / $total_registers)}]
    set order {}
    for {set index 0} {$index < [llength $islands]} {incr index} {
        set key [list [lindex $islands $index 0] $mux]
        lappend order [list $index [expr {[dict exists $registers $key] ? [dict get $registers $key] : 0}]]
    }
    foreach entry [lsort -integer -decreasing -index 1 $order] {
        set index [lindex $entry 0]
        while {$quota > 0 && [llength [lindex $owners $index]] < $island_flops} {
            lset owners $index [concat [lindex $owners $index] $mux]
            incr quota -1
        }
    }
}
for {set index 0} {$index < [llength $islands]} {incr index} {
    set owned [lindex $owners $index]
    lset owners $index [concat $owned [lrepeat [expr {$island_flops - [llength $owned]}] u_core_clk]]
}

# ISLANDS
# Every input is tied to the island's own TIELO, whose net is held together
# with the gates. The TIEHI is left for an ECO. Each flop hangs on its
# domain's root for now: the tree builder puts it on the nearest leaf, and
# the scan stage stitches it into a chain.
proc kind_of {cell} {
    regexp {^([A-Z]+[0-9]*)x} $cell -> kind
    string tolower $kind
}

proc place_island {name mix points flop_roots} {
    set block [ord::get_db_block]
    set low [odb::dbNet_create $block spare_${name}_low]
    set insts {}
    set numbers [dict create]
    foreach {cell count} $mix {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            error "no spare cell $cell"
        }
        for {set i 0} {$i < $count} {incr i} {
            set kind [kind_of $cell]
            set number [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
            dict set numbers $kind [expr {$number + 1}]
            lappend insts [odb::dbInst_create $block $master spare_${name}_${kind}_$number]
        }
    }
    set flop 0
    foreach inst $insts {
        set master [$inst getMaster]
        if {[string match TIELO* [$master getName]]} {
            [$inst findITerm L] connect $low
        } elseif {[string match SDF* [$master getName]]} {
            [$inst findITerm D] connect $low
            [$inst findITerm CLK] connect [lindex $flop_roots $flop]
            incr flop
            continue
        } elseif {![string match TIE* [$master getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
        }
        $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1

    # Side by side from the first point, one row a point.
    set per_point [expr {int(ceil(double([llength $insts]) / [llength $points]))}]
    set index 0
    foreach point $points {
        lassign $point x y
        set group [lrange $insts $index [expr {$index + $per_point - 1}]]
        set width [tcl::mathop::+ 0 {*}[lmap inst $group {[$inst getMaster] getWidth}]]
        set x [expr {$x - $width / 2}]
        foreach inst $group {
            set cell_width [[$inst getMaster] getWidth]
            place_at $inst [expr {$x + $cell_width / 2}] $y
            set x [expr {$x + $cell_width}]
        }
        incr index $per_point
    }
    return $insts
}

set roots [dict create]
foreach mux [dict keys $domains] {
    dict set roots $mux [$block findNet [driven_net [get_cells -filter "ref_name =~ OR3x*" $mux.*]]]
}

set report {}
set spare_cells 0
set spare_area 0.0
set spare_domains [dict create]
for {set index 0} {$index < [llength $islands]} {incr index} {
    lassign [lindex $islands $index] tile x y
    set name [format %02d $index]
    set owned [lindex $owners $index]
    set points [list [list $x [expr {$y - $row_pitch / 2}]] [list $x [expr {$y + $row_pitch / 2}]]]
    set insts [place_island $name $spare_mix $points [lmap mux $owned {dict get $roots $mux}]]
    foreach mux $owned {
        dict incr spare_domains [dict get $domains $mux]
    }
    set main_unit ""
    set most 0
    dict for {key count} $units {
        if {[lindex $key 0] eq $tile && $count > $most} {
            set main_unit [lindex $key 1]
            set most $count
        }
    }
    incr spare_cells [llength $insts]
    set spare_area [expr {$spare_area + [island_width $spare_mix] * double($row_pitch) / $dbu / $dbu}]
    lappend report [format "%-10s %8.2f %8.2f  %-4s %6d  %-10s %s" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {[llength [dict get $sites $tile]] > 1 ? "2" : "1"}] [dict get $cells $tile] $main_unit \
        [join [lmap mux $owned {dict get $domains $mux}] +]]
}

# EAST GROUPS
# A column of one cell a row in the gap between the banks' halo and the port
# cells, at the middle of each half of the edge.
set bank_east [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set bank_east [expr {max($bank_east, [[$inst getBBox] xMax])}]
    }
}
set east_x [expr {($bank_east + round($macro_halo * $dbu) + [$core xMax] - round($east_depth * $dbu)) / 2}]
foreach {name share} {east_south 0.25 east_north 0.75} {
    set count [tcl::mathop::+ {*}[lmap {cell number} $spare_east_mix {set number}]]
    set y [expr {[$core yMin] + round($share * [$core dy]) - $count * $row_pitch / 2}]
    set points {}
    for {set i 0} {$i < $count} {incr i} {
        lappend points [list $east_x [expr {$y + $i * $row_pitch + $row_pitch / 2}]]
    }
    set flops [flop_count $spare_east_mix]
    set insts [place_island $name $spare_east_mix $points [lrepeat $flops [dict get $roots u_core_clk]]]
    dict incr spare_domains core $flops
    incr spare_cells [llength $insts]
    set spare_area [expr {$spare_area + [island_width $spare_east_mix] * double($row_pitch) / $dbu / $dbu}]
    lappend report [format "%-10s %8.2f %8.2f  %-4s %6s  %-10s %s" $name [expr {double($east_x) / $dbu}] \
        [expr {double($y + $count * $row_pitch / 2) / $dbu}] - - "east strip" [join [lrepeat $flops "core east"] +]]
}

# REPORT
set fh [open $layout_dir/3_place_spares.rpt w]
puts $fh "island          x        y  tile  cells  unit       flops"
puts $fh [join $report \n]
close $fh
puts [format "SPARE %d islands and 2 east groups, %d cells, %.1f um2, on a %d x %d grid of %.1f x %.1f um tiles" \
    [llength $islands] $spare_cells $spare_area $columns $rows [expr {double($tile_width) / $dbu}] [expr {double($tile_height) / $dbu}]]
puts "SPARE flops by domain: [join [lmap {domain count} $spare_domains {string cat $domain " " $count}] {, }]; registers [join [lmap {mux count} $domain_registers {string cat [dict get $domains $mux] " " $count}] {, }]"
