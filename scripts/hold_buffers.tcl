source flow/setup.tcl
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "final"}]
read_db $layout_dir/$stage.odb
set block [ord::get_db_block]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Hold repair names its buffers hold<N>. A chain of them is followed through
# every buffer up to the driving cell or port, and down to the loads.
proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return [list none ""]
}

proc source_of {inst} {
    while 1 {
        set net [[$inst findITerm A] getNet]
        lassign [net_driver $net] kind what
        if {$kind ne "pin"} {
            return [list $kind $what]
        }
        set driver [$what getInst]
        if {![is_buffer $driver] || [string match input* [$driver getName]]} {
            return [list pin $what]
        }
        set inst $driver
    }
}

proc loads_of {inst} {
    set loads {}
    set waiting [list [[$inst findITerm Y] getNet]]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach bterm [$net getBTerms] {
            lappend loads [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_buffer $load]} {
                lappend waiting [[$load findITerm Y] getNet]
            } else {
                lappend loads [list pin $iterm]
            }
        }
    }
    return $loads
}

proc clock_net {inst} {
    foreach pin {CLK clk wclk rclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [[$iterm getNet] getName]
        }
    }
    return ""
}

# The launch and capture of a register-to-register buffer are those of the
# worst hold path through it at the fast corner.
set mode [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "FULL"}]
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[string match 4_* $stage] || [string match 3* $stage]} {
    estimate_parasitics -placement
} else {
    load_extracted_parasitics $layout_dir/hold_${stage}_$mode.spef
}

proc path_group {inst} {
    set path [find_timing_paths -through [get_pins [$inst getName]/A] -path_delay min -corner fast]
    if {$path eq ""} {
        return unconstrained
    }
    set block [ord::get_db_block]
    set ends {}
    foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[get_property $point is_port]} {
            return port
        }
        lappend ends [$block findInst [get_full_name [get_property $point instance]]]
    }
    lassign $ends launch capture
    set launch_clock [clock_net $launch]
    set capture_clock [clock_net $capture]
    if {[string match u_*_clk.* [$launch getName]] || [string match u_*_clk.* [$capture getName]]} {
        return clock_mux
    } elseif {$launch_clock eq $capture_clock} {
        return same_leaf
    } elseif {[[$launch getMaster] isBlock]} {
        return from_sram
    } elseif {[[$capture getMaster] isBlock]} {
        return to_sram
    } elseif {[clock_tree_of $launch] ne [clock_tree_of $capture]} {
        return across_trees
    } elseif {[on_east_branch $launch] && ![on_east_branch $capture]} {
        return from_east_branch
    } elseif {![on_east_branch $launch] && [on_east_branch $capture]} {
        return into_east_branch
    }
    return other_leaf
}

# Registers on the east branch, which runs ahead of the main core tree
source flow/lib/clock.tcl
set east_branch [dict create]
set east_net [$block findNet core_east_clk]
if {$east_net ne "NULL"} {
    foreach name [tree_sinks $east_net] {
        dict set east_branch [file dirname $name] 1
    }
}
proc on_east_branch {inst} {
    global east_branch
    dict exists $east_branch [$inst getName]
}

# CLASSES
# SRAM inputs come first, then scan links (every load a scan input), then
# inputs from a port, and the rest are register to register. Register to
# register is split by the clock nets of launch and capture.
source flow/lib/scan.tcl
set counts [dict create]
set areas [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr total
    set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $units / $units}]
    lassign [source_of $inst] kind source
    set loads [loads_of $inst]
    set macro 0
    set scan 1
    foreach load $loads {
        lassign $load load_kind pin
        if {$load_kind eq "port"} {
            set scan 0
            continue
        }
        set master [[$pin getInst] getMaster]
        set name [[$pin getMTerm] getName]
        if {[$master isBlock]} {
            set macro 1
        }
        if {!(([string match SDF* [$master getName]] && $name eq "SI") || ([string match DLL* [$master getName]] && $name eq "D"))} {
            set scan 0
        }
    }
    if {$macro} {
        set class sram_input
    } elseif {$scan && [llength $loads]} {
        set class scan_link/other_leaf
        if {$kind eq "pin" && [clock_net [$source getInst]] eq [clock_net [[lindex $loads 0 1] getInst]]} {
            set class scan_link/same_leaf
        } elseif {$kind eq "pin" && [on_east_branch [$source getInst]] && ![on_east_branch [[lindex $loads 0 1] getInst]]} {
            set class scan_link/leaves_east_branch
        }
    } elseif {$kind eq "port" || ($kind eq "pin" && [string match input* [[$source getInst] getName]])} {
        set class port_input/other
        if {[llength [lsearch -all -inline -index 0 $loads pin]] && [on_east_branch [[lindex [lsearch -inline -index 0 $loads pin] 1] getInst]]} {
            set class port_input/east
        }
    } elseif {$kind eq "pin"} {
        set class register/[path_group $inst]
    } else {
        set class undriven
    }
    dict incr counts $class
    dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] + $area : $area}]
}

# REPORT
set lines [list [format "%-28s %7s %10s" class buffers area_um2]]
set area_total 0.0
foreach class [lsort [dict keys $counts]] {
    lappend lines [format "%-28s %7d %10.2f" $class [dict get $counts $class] [dict get $areas $class]]
    set area_total [expr {$area_total + [dict get $areas $class]}]
}
lappend lines [format "%-28s %7d %10.2f" total $total $area_total]
set fh [open $layout_dir/hold_buffers_$stage.rpt w]
puts $fh [join $lines \n]
close $fh
foreach line $lines {
    puts "HOLD $line"
}
if {[dict exists $counts undriven]} {
    error "[dict get $counts undriven] hold buffers have no driver"
}

# CAUSES
# For each endpoint behind a register-to-register hold buffer, the worst hold
# path at the fast corner is split into the capture clock's lead over the
# launch clock and the slack left without the hold buffers' delay. Where that
# slack is negative but the lead covers it, the buffers pay for the tree's
# skew; where even equal clocks would miss, the data path is short.
if {![info exists ::env(HOLD_CAUSES)]} {
    return
}
set seen [dict create]
set causes [dict create]
set lines {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set pin [get_pins [$inst getName]/A]
    set path [find_timing_paths -through $pin -path_delay min -corner fast]
    if {$path eq ""} continue
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[dict exists $seen $endpoint] || [get_property [get_property $path startpoint] is_port]} continue
    dict set seen $endpoint 1
    sta::redirect_string_begin
    report_checks -through $pin -path_delay min -corner fast -format full_clock_expanded -digits 2
    set text [sta::redirect_string_end]
    set capture_side 0
    set launch ""
    set capture ""
    set padding 0.0
    set slack ""
    foreach line [split $text \n] {
        if {!$capture_side && [string match "*data arrival time*" $line]} {
            set capture_side 1
        } elseif {[regexp {^\s+[-\d.]+\s+([-\d.]+)\s+[v^]\s+\S+/(CLK|clk|wclk|rclk) } $line -> time]} {
            if {!$capture_side && $launch eq ""} {
                set launch $time
            } elseif {$capture_side} {
                set capture $time
            }
        } elseif {!$capture_side && [regexp {^\s+([-\d.]+)\s+[-\d.]+\s+[v^]\s+hold\d+/Y} $line -> delay]} {
            set padding [expr {$padding + $delay}]
        } elseif {[regexp {^\s+([-\d.]+)\s+slack} $line -> slack]} {
        }
    }
    if {$launch eq "" || $capture eq "" || $slack eq ""} {
        error "hold path to $endpoint could not be read"
    }
    set lead [expr {$capture - $launch}]
    set bare [expr {$slack - $padding}]
    set scan [string match */SI $endpoint]
    set kind [expr {$scan ? "scan_link" : "register"}]
    if {$bare >= 0} {
        set cause met_without
    } elseif {$bare + max($lead, 0) >= 0} {
        set cause tree_skew
    } else {
        set cause short_path
    }
    dict incr causes $kind/$cause
    lappend lines [format "%-8s %-11s %8.1f %8.1f %8.1f  %s" $kind $cause $lead $padding $slack $endpoint]
}
set fh [open $layout_dir/hold_causes_${stage}_$mode.rpt w]
puts $fh "kind     cause           lead  padding    slack  endpoint"
puts $fh [join $lines \n]
close $fh
foreach key [lsort [dict keys $causes]] {
    puts [format "HOLD cause %-24s %6d endpoints" $key [dict get $causes $key]]
}
