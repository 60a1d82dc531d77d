source flow/setup.tcl
source flow/lib/clock.tcl
source flow/lib/ports.tcl
read_stage 2_pdn
set_routing_layers -signal $signal_layers

# The combining gates of the clock muxes are sized by design, not by repair.
set_dont_touch [get_cells -filter "ref_name =~ AND2x*_ASAP7_75t_SL || ref_name =~ OR3x*_ASAP7_75t_SL" {u_core_clk.* u_det_clk.* u_apb_clk.*}]

# PORT BUFFERS
# scan_clk is no clock in the functional modes, so repair would buffer its
# net as data. It is left whole for the tree stage, which buffers it as a clock.
buffer_ports
set_dont_touch [get_nets -of_objects [get_ports scan_clk]]

# Timing repair took the input buffer of apb_rst_n out again, which leaves a
# port meeting logic directly. The reset ports' buffers are held.
foreach port {pcie_rst_n det_rst_n apb_rst_n} {
    set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]]
}

# EAST PORT FLOPS
# With 65% of the period outside, an east port has only its flop, buffer and
# wire inside the block. Each port's cells are put in the row of its own pin
# and held there while the rest is placed around them.
set east_ports [lsort -dictionary [lmap port [get_ports {pcie_rq_* pcie_cpl_*}] {get_full_name $port}]]
set east_placed [place_beside_pins $east_ports $east_depth]
puts "PLACE $east_placed east port cells beside their pins"

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# CLOCK MUXES
# The placer draws all three muxes to the scan clock pin, which they share.
# Each mux's combining gates are fixed at the middle of its own registers
# instead, and the design is placed again around them.
foreach mux {u_core_clk u_det_clk u_apb_clk} {
    place_clock_mux $mux $macro_halo
}
global_placement -timing_driven -routability_driven -density $place_density

# The port cells may be resized and legalized from here on.
foreach port $east_ports {
    foreach inst [port_cells $port] {
        $inst setPlacementStatus PLACED
    }
}

# REPAIR
estimate_parasitics -placement
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# SPARE CELLS
# The islands come after the tie repair, which would otherwise give every
# tied spare input a tie cell of its own.
source flow/spares.tcl
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_stage 3_place

# IR DROP
# Static drop on the first placement, fed at the bump points of the power grid
# stage: the macros at their stated power, the cells at a flat density spread
# by area. The kit gives M8 and M9 no resistance, so they take M7's sheet
# resistance here, as sign-off does.
foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance 1.0025e-2 -capacitance 0
}
set_layer_rc -via V9 -resistance 6.3e-3

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power [$master getName]] * 1e-3}]
    } elseif {[$master getType] eq "CORE"} {
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        lappend cells [$inst getName] $area
        set cell_area [expr {$cell_area + $area}]
    }
}
set cell_power [expr {$cell_power_density * [$core dx] * [$core dy] / $dbu / $dbu * 1e-6}]
foreach {name area} $cells {
    set_pdnsim_inst_power -inst $name -power [expr {$cell_power * $area / $cell_area}]
}
puts [format "IR cells %.1f mW, macros %.1f mW" [expr {$cell_power * 1e3}] \
    [tcl::mathop::+ {*}[lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict get $macro_power [[$inst getMaster] getName]
    }]]]

set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
foreach {net level} [list VDD $supply_voltage VSS 0] {
    analyze_power_grid -net $net -vsrc $layout_dir/bumps_$net.vsrc -voltage_file $layout_dir/3_place_ir_$net.csv
    set worst 0.0
    set fh [open $layout_dir/3_place_ir_$net.csv]
    gets $fh
    while {[gets $fh line] >= 0} {
        set worst [expr {max($worst, abs([lindex [split $line ,] end] - $level))}]
    }
    close $fh
    set percent [expr {100 * $worst / $supply_voltage}]
    puts [format "IR %s worst drop %.1f mV, %.2f%% of the supply (aim %.1f%%)" $net [expr {$worst * 1e3}] $percent $ir_aim]
}
