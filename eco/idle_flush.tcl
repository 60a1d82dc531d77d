source flow/setup.tcl
source flow/lib/scan.tcl
source $::env(ECO_CONES)

set base_dir $::env(BASE_LAYOUT_DIR)
read_db $base_dir/final.odb
read_sdc $main_sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]

# BASE CELLS
# Every base cell keeps its place and status. Fill comes out for the new
# cells and goes back once they are placed.
remove_fillers
set base_status [dict create]
set fh [open $layout_dir/eco_base_cells.rpt w]
foreach inst [$block getInsts] {
    dict set base_status [$inst getName] [$inst getPlacementStatus]
    puts $fh [$inst getName]
}
close $fh
global_route -start_incremental

# An input port's net is taken behind its port buffer, and behind the
# buffers that follow while they are the net's only load.
proc behind_port_buffers {net} {
    while {[llength [$net getBTerms]] || [llength [$net getITerms]] == 2} {
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

proc eco_net {spec} {
    global block
    lassign $spec kind name
    set net [$block findNet $name]
    if {$kind eq "base"} {
        if {$net eq "NULL"} {
            error "base net $name is not in the layout"
        }
        if {[llength [$net getBTerms]]} {
            return [behind_port_buffers $net]
        }
        return $net
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc eco_master {name} {
    global db
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

# NEW GATES AND REGISTERS
# Registers keep their names from synthesis and become scan flops.
set touched [dict create]
set added {}
foreach gate $eco_gates {
    lassign $gate name master links
    set inst [odb::dbInst_create $block [eco_master $master] $name]
    foreach {pin spec} $links {
        set net [eco_net $spec]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
    lappend added $inst
}

set new_registers {}
foreach register $eco_registers {
    lassign $register name master links clock
    set twin [scan_twin $master]
    if {$twin eq ""} {
        error "$name: $master has no scan twin"
    }
    set inst [odb::dbInst_create $block [eco_master $twin] $name]
    foreach {pin spec} $links {
        set net [eco_net $spec]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
    lappend added $inst
    lappend new_registers [list $inst $clock]
}

# CHANGED REGISTER INPUTS
set old_inputs {}
foreach input $eco_inputs {
    lassign $input name pin spec
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "register $name is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    lappend old_inputs [$iterm getNet]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    set net [eco_net $spec]
    $iterm connect $net
    dict set touched [$net getName] 1
}

# DEAD GATES
# Gates and buffers left without a load go, and their inputs are looked at
# in turn. Registers, macros and the clock tree stay.
set removed {}
set waiting [lmap net $old_inputs {$net getName}]
while {[llength $waiting]} {
    set waiting [lassign $waiting name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} continue
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$master isBlock] || [$driver isDoNotTouch] || [$driver findITerm CLK] ne "NULL"} continue
        if {[llength [lsearch -all -inline [lmap iterm [$driver getITerms] {$iterm isOutputSignal}] 1]] != 1} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend waiting [[$iterm getNet] getName]
                dict set touched [[$iterm getNet] getName] 1
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
puts "ECO [llength $added] cells added, [llength $removed] dead cells removed"

# FIRST PLACES
# Each new cell starts at the mean of the pins it meets: the drivers of the
# base nets it reads, the base registers it feeds, and the new cells beside
# it, which move in a few rounds of averaging.
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

set places [dict create]
foreach inst $added {
    dict set places [$inst getName] [list 0 0]
}
for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $places [$neighbour getName]]} {
                    if {$round == 0} continue
                    lassign [dict get $places [$neighbour getName]] px py
                } else {
                    lassign [pin_place $other] px py
                }
                set sum_x [expr {$sum_x + $px}]
                set sum_y [expr {$sum_y + $py}]
                incr count
            }
        }
        if {$count} {
            dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        } else {
            dict set next [$inst getName] [dict get $places [$inst getName]]
        }
    }
    set places $next
}

# PLACEMENT
# Base cells are locked while the new ones are legalized into free sites.
foreach inst [$block getInsts] {
    if {![dict exists $places [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
        $inst setPlacementStatus LOCKED
    }
}
set die [$block getDieArea]
foreach inst $added {
    lassign [dict get $places [$inst getName]] x y
    set x [expr {max([$die xMin], min([$die xMax] - [[$inst getMaster] getWidth], int($x)))}]
    set y [expr {max([$die yMin], min([$die yMax] - [[$inst getMaster] getHeight], int($y)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $base_status [$inst getName]]} {
        $inst setPlacementStatus [dict get $base_status [$inst getName]]
    }
}

# CLOCK LEAVES
# Each new register joins the nearest leaf of its own clock, at most
# leaf_share new registers a leaf.
set leaf_share 6
set leaf_use [dict create]
foreach entry $new_registers {
    lassign $entry inst clock
    lassign [$inst getLocation] x y
    set best ""
    set best_distance Inf
    foreach name [dict get $eco_leaves $clock] {
        set leaf [$block findNet $name]
        if {$leaf eq "NULL"} {
            error "clock leaf $name is not in the layout"
        }
        if {[dict exists $leaf_use $name] && [dict get $leaf_use $name] >= $leaf_share} continue
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] lx ly
                set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                if {$distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        error "no clock leaf left for [$inst getName]"
    }
    [$inst findITerm CLK] connect $best
    dict incr leaf_use [$best getName]
    dict set touched [$best getName] 1
}
puts "ECO [dict size $leaf_use] clock leaves take the new registers"

# SCAN
# Each new register follows a scan flop of its own leaf in that flop's
# chain, and takes its scan enable. Of the flops on the leaf whose chain
# successor is on the same leaf, the one in the shortest chain is taken, so
# that the chains stay balanced.
proc chain_successor {block flop} {
    set waiting [list [[$flop findITerm QN] getNet]]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend waiting [[$inst findITerm Y] getNet]
            } elseif {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                return $iterm
            }
        }
    }
    return ""
}

set chain_of [dict create]
set chain_length [dict create]
for {set bit 0} {$bit < $scan_chains} {incr bit} {
    lassign [chain_cells $block scan_in\[$bit\]] cells port
    if {$port ne "scan_out\[$bit\]"} {
        error "scan_in\[$bit\] does not reach scan_out\[$bit\] in the base layout"
    }
    foreach cell $cells {
        dict set chain_of [$cell getName] $bit
    }
    dict set chain_length $bit [llength [lsearch -all -inline -not -glob [lmap cell $cells {[$cell getMaster] getName}] DLL*]]
}

foreach entry $new_registers {
    lassign $entry inst clock
    set leaf [[$inst findITerm CLK] getNet]
    set best ""
    foreach iterm [$leaf getITerms] {
        set flop [$iterm getInst]
        if {$flop eq $inst || ![is_scan_flop $flop] || ![dict exists $chain_of [$flop getName]]} continue
        set next [chain_successor $block $flop]
        if {$next eq "" || [[[$next getInst] findITerm CLK] getNet] ne $leaf} continue
        set bit [dict get $chain_of [$flop getName]]
        if {$best eq "" || [dict get $chain_length $bit] < [dict get $chain_length [lindex $best 2]]} {
            set best [list $flop $next $bit]
        }
    }
    if {$best eq ""} {
        error "no chain link on the leaf of [$inst getName]"
    }
    lassign $best flop next bit
    set link [$next getNet]
    $next disconnect
    [$inst findITerm SI] connect $link
    $next connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
    dict set chain_of [$inst getName] $bit
    dict incr chain_length $bit
    foreach net [list $link [[$inst findITerm QN] getNet] [[$flop findITerm SE] getNet]] {
        dict set touched [$net getName] 1
    }
}

set fh [open $layout_dir/final_chains.rpt w]
puts $fh [format "%-3s %-22s %6s  %s  %s" chain tree length first last]
for {set bit 0} {$bit < $scan_chains} {incr bit} {
    lassign [chain_cells $block scan_in\[$bit\]] cells port
    if {$port ne "scan_out\[$bit\]"} {
        error "scan_in\[$bit\] does not reach scan_out\[$bit\] after the splice"
    }
    set trees {}
    foreach cell $cells {
        if {![string match DLL* [[$cell getMaster] getName]] && [lindex $trees end] ne [clock_tree_of $cell]} {
            lappend trees [clock_tree_of $cell]
        }
    }
    puts $fh [format "%-3d %-22s %6d  %s  %s" $bit [join $trees +] \
        [llength [lsearch -all -inline -not -glob [lmap cell $cells {[$cell getMaster] getName}] DLL*]] \
        [[lindex $cells 0] getName] [[lindex $cells end] getName]]
}
close $fh

# ROUTING
# Only the nets whose pins changed lose their wires.
set rerouted 0
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "ECO $rerouted nets to route"
global_connect
check_placement
global_route -end_incremental
detailed_route -output_drc $layout_dir/eco_drc.rpt

filler_placement $filler_cells
global_connect
check_placement

write_db $layout_dir/eco_route.odb
set fh [open $layout_dir/eco_cells.rpt w]
foreach inst $added {
    puts $fh "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
    puts $fh "removed $name"
}
close $fh
