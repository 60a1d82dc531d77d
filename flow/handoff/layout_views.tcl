source flow/setup.tcl
set handoff_dir $::env(HANDOFF_DIR)

read_db $layout_dir/final.odb
set block [ord::get_db_block]

# NETLISTS
# Fill, decap and tap cells have no signal pin and no Liberty view, so the
# timing netlist leaves them out. The supply netlist keeps every cell for
# the top's LVS.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals [lmap term [$master getMTerms] {
            if {[$term getSigType] in {POWER GROUND}} continue
            set term
        }]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $handoff_dir/$top.v
write_verilog -include_pwr_gnd $handoff_dir/${top}_pg.v

# ABSTRACT
set abstract $::env(HANDOFF_WORK)/${top}_raw.lef
write_abstract_lef -bloat_occupied_layers $abstract

# SUPPLY PINS
# The block's own supply pins are its M9 straps, and the abstract blocks
# every layer in use over the whole die, M8 and M9 included, which buries
# them. The M8 and M9 obstructions are dropped and the M8 straps are added
# to the pins of their nets, so that the top keeps its wires off both
# layers' straps and can connect to either.
set scale [$block getDbUnitsPerMicron]
set straps {}
foreach net {VDD VSS} {
    set shapes {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            lappend shapes [format "        RECT  %.3f %.3f %.3f %.3f ;" \
                [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
                [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
        }
    }
    dict set straps $net $shapes
}

set input [open $abstract]
set lines [split [string trimright [read $input] \n] \n]
close $input
set output [open $handoff_dir/$top.lef w]
set pin ""
set section ""
set skipping 0
foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
        set section pin
    } elseif {[regexp {^  OBS} $line]} {
        set section obstruction
        set skipping 0
    } elseif {[regexp {^  END} $line]} {
        set section ""
    }
    if {$section eq "pin" && [dict exists $straps $pin] && [regexp {^    END$} $line]} {
        puts $output "      LAYER M8 ;"
        puts $output [join [dict get $straps $pin] \n]
    }
    if {$section eq "obstruction" && [regexp {^    LAYER (\S+)} $line -> layer]} {
        set skipping [expr {$layer in {M8 M9}}]
    }
    if {!$skipping || $section ne "obstruction"} {
        puts $output $line
    }
}
close $output
file delete $abstract
