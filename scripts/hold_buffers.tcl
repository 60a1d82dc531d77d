source flow/setup.tcl
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "final"}]
set netlist [expr {[info exists ::env(HOLD_NETLIST)] ? $::env(HOLD_NETLIST) : "build/synth/$top.v"}]
read_db $layout_dir/$stage.odb
set block [ord::get_db_block]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc fail {message} {
    puts "HOLD FAIL $message"
    exit 1
}

# The layout names escape brackets and the netlist does not.
proc plain_name {name} {
    string map {\\ {}} $name
}

# SYNTHESIZED NETLIST
# A cell is new if its name is not in the netlist. The netlist must be whole
# and belong to this layout, because a lost statement would count its cell as
# added: its cell count must equal the synthesis report beside it, and every
# register and macro of it must stand in the layout under its own name.
if {![file readable $netlist]} {
    fail "no synthesized netlist at $netlist"
}
set synthesized [dict create]
set module 0
set last ""
set fh [open $netlist]
while {[gets $fh line] >= 0} {
    if {[regexp "^module $top\\(" $line]} {
        set module 1
    } elseif {[regexp {^  ([A-Za-z]\w*) \\?(\S+)\s+\($} $line -> master name]} {
        dict set synthesized $name $master
    }
    if {[string trim $line] ne ""} {
        set last [string trim $line]
    }
}
close $fh
if {!$module || $last ne "endmodule"} {
    fail "$netlist holds no whole module $top"
}
set count_report [file join [file dirname $netlist] cell_count.rpt]
if {![file readable $count_report]} {
    fail "no cell count beside $netlist"
}
set fh [open $count_report]
regexp -line {^cells (\d+)$} [read $fh] -> reported
close $fh
if {![info exists reported] || $reported != [dict size $synthesized]} {
    fail "$netlist has [dict size $synthesized] cells, synthesis reported [expr {[info exists reported] ? $reported : "none"}]"
}
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [plain_name [$inst getName]] $inst
}
set missing {}
dict for {name master} $synthesized {
    if {[regexp {^(DFF|SDF|DHL|DLL|fake)} $master] && ![dict exists $placed $name]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail "[llength $missing] registers and macros of $netlist are not in $stage, such as [lindex $missing 0]"
}

# CLOCK NETWORK
# Every cell from the clock ports through buffers, gates and muxes to the
# register and macro clock pins. A clock gate passes its clock from CLK only.
# The causes below need the extracted wires, which go in ahead of the
# constraints, since the port budgets follow the mean clock arrival.
set mode [expr {[info exists ::env(HOLD_MODE)] ? $::env(HOLD_MODE) : "FULL"}]
set causes_asked [info exists ::env(HOLD_CAUSES)]
set ::clock_tree_built 1
if {$causes_asked} {
    source $platform/setRC.tcl
    load_extracted_parasitics $layout_dir/hold_${stage}_$mode.spef
}
read_sdc [dict get $mode_sdc $mode]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
            lappend clock_ports [get_full_name $source]
        }
    }
}
set clock_cells [dict create]
set waiting [lmap port [lsort -unique $clock_ports] {[$block findBTerm $port] getNet}]
set seen [dict create]
while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} continue
        if {[string match ICG* [$master getName]]} {
            if {$pin ne "CLK"} continue
        } elseif {[$master findMTerm CLK] ne "NULL"} {
            continue
        }
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend waiting [$output getNet]
            }
        }
    }
}

# CHAINS
# A chain runs through buffers and delay cells from a driving cell or port to
# the cells and ports that it feeds.
proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc net_driver {net} {
    if {$net eq "NULL"} {
        return [list none ""]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return [list none ""]
}

proc chain_source {inst} {
    while 1 {
        lassign [net_driver [[$inst findITerm A] getNet]] kind what
        if {$kind ne "pin" || ![is_buffer [$what getInst]]} {
            return [list $kind $what]
        }
        set inst [$what getInst]
    }
}

proc chain_loads {inst} {
    set loads {}
    set waiting [list [[$inst findITerm Y] getNet]]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_buffer [$iterm getInst]]} {
                lappend waiting [[[$iterm getInst] findITerm Y] getNet]
            } else {
                lappend loads [list pin $iterm]
            }
        }
    }
    return $loads
}

# Input ports on the east edge, by their pins
set die_right [[$block getDieArea] xMax]
proc east_input {bterm} {
    global die_right clock_ports
    expr {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $clock_ports && [[$bterm getBBox] xMax] == $die_right}
}

proc scan_load {load} {
    lassign $load kind what
    if {$kind eq "port"} {
        return [string match scan_out* [$what getName]]
    }
    set master [[$what getInst] getMaster]
    set pin [[$what getMTerm] getName]
    expr {([string match SDF* [$master getName]] && $pin eq "SI") || ([string match DLL* [$master getName]] && $pin eq "D")}
}

# CLASSES
# In this order: from an east input port, into an SRAM input, on a scan path
# (every load a scan input, a lockup latch or a scan output), and register to
# register. Chains from another input port or into an output port are port
# paths. A spare cell, tied at its input and without a load, serves no path.
set classes {east_input sram_input scan register port spare}
set class_of [dict create]
set added 0
set clock_skipped 0
foreach inst [$block getInsts] {
    if {![is_buffer $inst] || [dict exists $synthesized [plain_name [$inst getName]]]} continue
    if {[dict exists $clock_cells [$inst getName]]} {
        incr clock_skipped
        continue
    }
    incr added
    lassign [chain_source $inst] kind source
    set loads [chain_loads $inst]
    set pins [lsearch -all -inline -index 0 $loads pin]
    set macro 0
    foreach load $pins {
        if {[[[[lindex $load 1] getInst] getMaster] isBlock]} {
            set macro 1
        }
    }
    set scan [expr {[llength $loads] > 0}]
    foreach load $loads {
        if {![scan_load $load]} {
            set scan 0
        }
    }
    if {$kind eq "none"} {
        set class "no driver"
    } elseif {![llength $loads]} {
        set class "no load"
        if {$kind eq "pin" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
            set class spare
        }
    } elseif {$kind eq "port" && [east_input $source]} {
        set class east_input
    } elseif {$macro} {
        set class sram_input
    } elseif {$scan} {
        set class scan
    } elseif {$kind eq "port" || [llength $pins] < [llength $loads]} {
        set class port
    } else {
        set class register
    }
    dict set class_of [$inst getName] $class
}

# REPORT
foreach class $classes {
    dict set buffers $class 0
    dict set delays $class 0
    dict set areas $class 0.0
}
set unclassed {}
dict for {name class} $class_of {
    set master [[$block findInst $name] getMaster]
    if {$class ni $classes} {
        lappend unclassed "$name ($class)"
        continue
    }
    if {[string match HB* [$master getName]]} {
        dict incr delays $class
    } else {
        dict incr buffers $class
    }
    dict set areas $class [expr {[dict get $areas $class] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set lines [list [format "%-12s %8s %8s %10s" class buffers delay area_um2]]
set totals {0 0 0.0}
foreach class $classes {
    lappend lines [format "%-12s %8d %8d %10.2f" $class [dict get $buffers $class] [dict get $delays $class] [dict get $areas $class]]
    lassign $totals buffer_total delay_total area_total
    set totals [list [expr {$buffer_total + [dict get $buffers $class]}] [expr {$delay_total + [dict get $delays $class]}] \
        [expr {$area_total + [dict get $areas $class]}]]
}
lappend lines [format "%-12s %8d %8d %10.2f" total {*}$totals]
set fh [open $layout_dir/hold_buffers_$stage.rpt w]
puts $fh "$added buffers and delay cells added after synthesis outside the clock network, $clock_skipped on it"
puts $fh [join $lines \n]
if {[llength $unclassed]} {
    puts $fh "unclassed: [join $unclassed {, }]"
}
close $fh
puts "HOLD $stage: $added buffers and delay cells added after synthesis outside the clock network, $clock_skipped on it"
foreach line $lines {
    puts "HOLD $line"
}
if {[llength $unclassed]} {
    fail "[llength $unclassed] cells have no class, such as [lindex $unclassed 0]"
}

# CAUSES
# For each endpoint behind a register-to-register buffer, the worst hold path
# at the fast corner is split into the capture clock's lead over the launch
# clock and the slack left without the added cells' delay. Where that slack is
# negative but the lead covers it, the buffers pay for the tree's skew; where
# even equal clocks would miss, the data path is short.
if {!$causes_asked} {
    exit 0
}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/hold_${stage}_$mode.spef
}
set seen [dict create]
set causes [dict create]
set lines {}
dict for {name class} $class_of {
    if {$class ni {register scan}} continue
    set pin [get_pins $name/A]
    set path [find_timing_paths -through $pin -path_delay min -corner fast]
    if {$path eq ""} continue
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[dict exists $seen $endpoint]} continue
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
        } elseif {!$capture_side && [regexp {^\s+([-\d.]+)\s+[-\d.]+\s+[v^]\s+(\S+)/Y} $line -> delay cell]
                  && [dict exists $class_of $cell]} {
            set padding [expr {$padding + $delay}]
        } elseif {[regexp {^\s+([-\d.]+)\s+slack} $line -> slack]} {
        }
    }
    if {$launch eq "" || $capture eq "" || $slack eq ""} {
        fail "hold path to $endpoint could not be read"
    }
    set lead [expr {$capture - $launch}]
    set bare [expr {$slack - $padding}]
    if {$bare >= 0} {
        set cause met_without
    } elseif {$bare + max($lead, 0) >= 0} {
        set cause tree_skew
    } else {
        set cause short_path
    }
    dict incr causes $class/$cause
    lappend lines [format "%-8s %-11s %8.1f %8.1f %8.1f  %s" $class $cause $lead $padding $slack $endpoint]
}
set fh [open $layout_dir/hold_causes_${stage}_$mode.rpt w]
puts $fh "class    cause           lead  padding    slack  endpoint"
puts $fh [join $lines \n]
close $fh
foreach key [lsort [dict keys $causes]] {
    puts [format "HOLD cause %-24s %6d endpoints" $key [dict get $causes $key]]
}
