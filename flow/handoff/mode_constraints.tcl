source flow/dundalk_dma.cfg.tcl
source flow/handoff/liberty_files.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set sdc [dict get $mode_sdc $mode]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeregfile_64x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
define_corners slow fast
foreach {corner process} [list slow $slow_corner fast $fast_corner] {
    foreach library [handoff_liberty $process $mode] {
        read_liberty -corner $corner $library
    }
}
read_def $layout_dir/final.def
foreach corner {slow fast} {
    read_spef -corner $corner $handoff_dir/dundalk_dma_$corner.spef
}

# Sourced after the tree, as sign-off reads it
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

set raw $::env(HANDOFF_WORK)/dundalk_dma_[string tolower $mode]_raw.sdc
write_sdc -no_timestamp -digits 6 $raw
set input [open $raw]
set body [read $input]
close $input
file delete $raw

# REFERENCE PINS
# Sign-off's at_mean_arrival picks the register whose midway arrival is
# nearest the mean, and hold budgets then count from its early arrival.
# Among registers at the same midway point the early arrival spread over
# 2.6 ps in SHIFT at the slow corner. The file takes instead the register
# whose early and late arrivals both lie nearest their means at both
# corners, and names its clock pin, so that the budgets follow each
# corner's tree as sign-off's do. The arrivals come through sdc.tcl's own
# procs, so that the registers and edges are the ones sign-off counts.
# Budgets that count from the clock pin name no register and stay as read.
proc central_register {clock} {
    lassign [::clock_arrival::measure $clock] name pins
    set arrivals {}
    dict for {pin -} $pins {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set found [::clock_arrival::edges $vertex rise $side]
            foreach corner {slow fast} {
                set key [list $name $corner rise]
                if {[dict exists $found $key]} {
                    lappend times [dict get $found $key]
                }
            }
        }
        if {[llength $times] == 4} {
            dict set arrivals [get_full_name $pin] $times
        }
    }
    set means {}
    foreach column {0 1 2 3} {
        lappend means [expr {[tcl::mathop::+ {*}[lmap times [dict values $arrivals] {lindex $times $column}]] / [dict size $arrivals]}]
    }
    set ranked {}
    dict for {pin times} $arrivals {
        lappend ranked [list [tcl::mathfunc::max {*}[lmap time $times mean $means {expr {abs($time - $mean)}}]] $pin]
    }
    set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
    return [list [lindex $best 1] [lmap mean $means {sta::time_sta_ui $mean}] [sta::time_sta_ui [lindex $best 0]]]
}

set references {}
foreach {- clock pin} [regexp -all -inline -line {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $body] {
    dict set references $clock $pin
}
set pin_clocks {}
foreach line [split $body \n] {
    if {[regexp {^set_(?:in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\]} $line -> clock]
        && ![string match *-reference_pin* $line] && $clock ni $pin_clocks} {
        lappend pin_clocks $clock
    }
}
set header [list \
    "# Dundalk-DMA (dundalk_dma), $mode mode, constraints of the routed block" \
    "# Written from $sdc as read on the routed layout," \
    "# with its extracted parasitics and propagated clocks. Times in ps, loads" \
    "# in fF, as in the kit's Liberty." \
    "#"]
if {[llength $pin_clocks]} {
    lappend header "# Port budgets of [join $pin_clocks {, }] count from the clock edge at the clock pin."
}
if {[dict size $references]} {
    lappend header \
        "# [expr {[llength $pin_clocks] ? "Other port" : "Port"}] budgets count from these register clock pins. Each is the register" \
        "# of its clock whose early and late arrivals lie nearest the means over the" \
        "# clock's registers at both corners:"
}
dict for {clock first_pin} $references {
    lassign [central_register $clock] pin means distance
    set body [string map [list "\{$first_pin\}" "\{$pin\}"] $body]
    lappend header [format "#   %-14s %s" $clock $pin] \
        [format "#     means early %.1f late %.1f ps slow, early %.1f late %.1f ps fast, pin within %.2f ps" \
            [lindex $means 0] [lindex $means 2] [lindex $means 1] [lindex $means 3] $distance]
}
lappend header "#"
if {$mode eq "SHIFT"} {
    lappend header \
        "# Here scan_en holds the SE pin of every clock gate at 1. OpenSTA then" \
        "# passes no clock edge through the kit's ICG cells, whose falling CLK to" \
        "# GCLK arc is conditional on ENA + !ENA*SE, and leaves the registers" \
        "# behind them untimed. Time this mode with a copy of the kit's sequential" \
        "# Liberty that drops that condition, as sign-off does." \
        "#"
}

set output [open $handoff_dir/dundalk_dma_[string tolower $mode].sdc w]
puts $output [join $header \n]
puts -nonewline $output $body
close $output
