# Clock report: insertion and skew per domain, the east port registers'
# insertion against their own output paths, and clock slew at every pin of
# the trees, as the specification (Clocks and modes, Clock trees) defines
# them. Exits 1 if any figure is over its limit or cannot be measured.
set analysis_corners {slow SS typical TT fast FF}
source flow/setup.tcl
source flow/lib/clock.tcl
set mode $::env(CLOCK_MODE)
set skew_limit {core 80 det 80}
set slew_limit {slow 75 typical 60 fast 60}
set domain_clocks {
    FULL {core pcie_gen5_clk det det_25g_clk apb apb_clk}
    HALF {core pcie_gen4_clk det det_10g_clk apb apb_clk}
    SHIFT {core scan_clk det scan_clk apb scan_clk}
}
# Time from the clock pin's edge to the latest valid east output: the period
# less the outside budget and the setup uncertainty (Budgets, East port).
set east_output_budget {FULL 320 HALF 640}

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "4_cts"}]
read_db $layout_dir/$stage.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]

# A routed stage is measured on its extracted wires, handed to the timer
# through a parasitics file; a placed one on placement estimates.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    load_extracted_parasitics $layout_dir/clock_${stage}_$mode.spef
} else {
    estimate_parasitics -placement
}

# An enable's own arrival passes its AND gate as data and would be read as a
# late clock edge. Only the edge through the clock input is measured here.
foreach gate [get_cells -filter "ref_name =~ AND2x*_ASAP7_75t_SL" {u_core_clk.* u_det_clk.* u_apb_clk.*}] {
    set_disable_timing -from B -to Y $gate
}

# INSERTION AND SKEW
# Late arrivals at the slow corner, from the clock pin through the mux and the
# tree, with the 5% late derate of the constraints on every cell and wire.
# Insertion is the latest of them over a domain's sinks, registers and macro
# clock pins alike, and skew is their spread over the same sinks. The macros'
# own spread is printed beside it. The difference between an early
# and a late derate on two branches is on-chip variation, which sign-off's
# slack times on every path with the common path credited.
set block [ord::get_db_block]
set status 0
foreach {domain clock} [dict get $domain_clocks $mode] {
    set root_gate [get_cells -filter "ref_name =~ OR3x*" u_${domain}_clk.*]
    set root_pin [get_pins -of_objects $root_gate -filter "direction == output"]
    set root [$block findNet [get_full_name [get_nets -of_objects $root_pin]]]
    set root_arrival [get_property $root_pin arrival_max_rise]
    set sinks [tree_sinks $root]
    # The east branch hangs on its own copy of the core mux's OR3.
    set east_root [$block findNet core_east_root_out]
    if {$domain eq "core" && $east_root ne "NULL"} {
        lappend sinks {*}[tree_sinks $east_root]
    }
    set arrivals {}
    set macro_arrivals {}
    set missing 0
    foreach name $sinks {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival > 1e6} {
            incr missing
            continue
        }
        lappend arrivals $arrival
        if {[[[$block findInst [file dirname $name]] getMaster] isBlock]} {
            lappend macro_arrivals $arrival
        }
    }
    if {![llength $arrivals] || $missing} {
        puts "CLOCK $mode $domain $clock: $missing of [expr {$missing + [llength $arrivals]}] sinks have no arrival"
        set status 1
        continue
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set skew [expr {$latest - $earliest}]
    set verdict met
    set macros "no macros"
    if {[llength $macro_arrivals]} {
        set macros [format "macros %2d min %5.1f max %5.1f" [llength $macro_arrivals] \
            [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
    }
    if {$latest > $insertion_limit} {
        set verdict "insertion over $insertion_limit"
        set status 1
    }
    if {[dict exists $skew_limit $domain] && $skew > [dict get $skew_limit $domain]} {
        set verdict "skew over [dict get $skew_limit $domain]"
        set status 1
    }
    puts [format "CLOCK %-5s %-4s %-13s sinks %5d  root %5.1f  insertion min %5.1f mean %5.1f max %5.1f  %s  skew %5.1f  %s" \
        $mode $domain $clock [llength $arrivals] $root_arrival $earliest $mean $latest $macros $skew $verdict]
}

# EAST PORT REGISTERS
# Each east output register's insertion (late, slow corner) against the
# budget less its own output path: clock-to-output, any gate after the
# register, the output buffer and wire, all derated. That limit is the
# insertion plus the register's worst slack to an east output.
if {[dict exists $east_output_budget $mode]} {
    set budget [dict get $east_output_budget $mode]
    set outputs [get_ports -filter "direction == output" {pcie_rq_* pcie_cpl_*}]
    set registers [get_fanin -to $outputs -startpoints_only -only_cells]
    set count 0
    set over 0
    set worst ""
    set worst_margin 1e9
    set insertions {}
    foreach cell $registers {
        set name [get_full_name $cell]
        if {$name eq "" || [get_pins -quiet $name/CLK] eq ""} continue
        set insertion [get_property [get_pins $name/CLK] arrival_max_rise]
        set path [find_timing_paths -from [get_pins $name/CLK] -to $outputs -path_delay max -corner slow]
        if {$path eq "" || ![string is double -strict $insertion] || $insertion > 1e6} {
            puts "CLOCK $mode east $name: no timed path to an east output"
            set status 1
            continue
        }
        set margin [get_property $path slack]
        lappend insertions $insertion
        incr count
        if {$margin < 0} {
            incr over
            if {$over <= 10} {
                puts [format "CLOCK %-5s east %s insertion %.1f over its limit %.1f" $mode $name $insertion [expr {$insertion + $margin}]]
            }
        }
        if {$margin < $worst_margin} {
            set worst_margin $margin
            set worst $name
        }
    }
    if {!$count} {
        puts "CLOCK $mode east: no east output register found"
        set status 1
    } else {
        set verdict met
        if {$over} {
            set verdict "$over over their limits"
            set status 1
        }
        puts [format "CLOCK %-5s east output registers %d  budget %d  insertion min %5.1f max %5.1f  least margin %5.1f at %s  %s" \
            $mode $count $budget [tcl::mathfunc::min {*}$insertions] [tcl::mathfunc::max {*}$insertions] $worst_margin $worst $verdict]
    }
}

# CLOCK SLEW
# Every pin of the clock network, from each clock port through its leg
# buffers, the mux gates and the tree to the register and macro clock pins,
# at each corner. The slew is the larger of rise and fall, late.
set clock_ports {pcie_gen5_clk pcie_gen4_clk det_25g_clk det_10g_clk apb_clk scan_clk}
set pins {}
set waiting {}
foreach port $clock_ports {
    lappend waiting [[$block findBTerm $port] getNet]
}
set seen {}
while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            lappend pins $pin
            continue
        }
        if {![$iterm isInputSignal]} continue
        lappend pins $pin
        set master [$inst getMaster]
        set passes [expr {![$master isBlock] && ([regexp {^(BUF|INV|HB|ICG)} [$master getName]] \
            || [string match u_*_clk.u_gate_*.u_cell [$inst getName]] || [string match u_*_clk.u_root.u_cell [$inst getName]] \
            || [$inst getName] eq "core_east_root")}]
        if {!$passes} continue
        # A clock gate passes its clock from CLK only.
        if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend waiting [$output getNet]
            }
        }
    }
}
set pins [lsort -unique $pins]
foreach corner [dict keys $analysis_corners] {
    set worst 0.0
    set worst_pin ""
    set over 0
    set unread 0
    foreach pin $pins {
        with_output_to_variable text { report_slews -corner $corner $pin }
        if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
            incr unread
            continue
        }
        set slew [expr {max($rise, $fall)}]
        if {$slew > [dict get $slew_limit $corner]} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin
        }
    }
    set verdict met
    if {$unread} {
        set verdict "$unread pins unread"
        set status 1
    } elseif {$over} {
        set verdict "$over pins over [dict get $slew_limit $corner]"
        set status 1
    }
    puts [format "CLOCK %-5s slew %-7s pins %5d  worst %5.1f at %s  %s" $mode $corner [llength $pins] $worst $worst_pin $verdict]
}
exit $status
