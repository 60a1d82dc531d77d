source flow/setup.tcl
source flow/lib/scan.tcl
source flow/lib/ports.tcl

read_verilog build/synth/$top.v
link_design $top
read_sdc $main_sdc
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# AREA
# Flops are counted as their scan twins, which replace them below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![scan_excluded [$inst getName] $scan_exclude]} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# DIE
# The outline was sized at release 1.0's RTL freeze, from the cell area at
# the planned utilization, and is frozen since, so that the pins and the top's
# abstract stay as they are. Sized again from release 2.0's netlist, the die
# came out 40,819 um2 against the goal of 40,469 um2, and every pin moved.
set margin 1.08                    ;# four rows between core and die edge
set sites $core_sites
set rows $core_rows
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_ux $die_uy] -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
puts [format "FLOORPLAN cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.3f" \
    $cell_area $macro_area $core_width $core_height [expr {($cell_area + $macro_area) / $core_width / $core_height}]]

# MACROS
proc macros_of {master_name} {
    lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        $inst getName
    }]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

lassign [master_size fakeram7_64x256] bank_width bank_height
lassign [master_size fakeram7_128x64] descriptor_width descriptor_height
lassign [master_size fakeram7_256x32] table_width table_height
lassign [master_size fakeregfile_64x64] fifo_width fifo_height
set banks [macros_of fakeram7_64x256]
set middle_y [expr {($core_ly + $core_uy) / 2}]

# place_macro moves a macro by up to half a track to put its pins on tracks, so
# stacked macros keep a small gap and those flush with the top stand a little low.
set snap 0.1
set top_y [expr {$core_uy - $bank_height - $snap}]

# The stream buffer is a column against the east strip, two banks flush with
# the top edge and two with the bottom, pins facing west. The gap between the
# pairs is the channel for the east strip's wires. Under the channel limit the
# pairs go side by side instead.
set bank_x [expr {$core_ux - $east_strip - $bank_width}]
set channel [expr {$core_height - 4 * $bank_height - 4 * $snap}]
if {$channel >= $min_channel} {
    set bank_places [list \
        $bank_x $core_ly \
        $bank_x [expr {$core_ly + $bank_height + $snap}] \
        $bank_x [expr {$top_y - $bank_height - $snap}] \
        $bank_x $top_y]
    set channel_low [expr {$core_ly + 2 * $bank_height + $snap}]
    set west_of_banks [expr {$bank_x - 2 * $macro_halo}]
} else {
    set pair_x [expr {$bank_x - $bank_width - 4 * $macro_halo}]
    set bank_places [list \
        $pair_x $core_ly \
        $bank_x $core_ly \
        $pair_x $top_y \
        $bank_x $top_y]
    set channel [expr {$core_height - 2 * $bank_height - 2 * $snap}]
    set channel_low [expr {$core_ly + $bank_height}]
    set west_of_banks [expr {$pair_x - 2 * $macro_halo}]
}
puts [format "FLOORPLAN stream buffer channel %.2f um (limit %.1f)" $channel $min_channel]
foreach bank $banks {x y} $bank_places {
    place_macro -macro_name $bank -location [list $x $y] -orientation R0
}

# The descriptor macro stands west of the lower banks with its top at the
# channel, pins facing the write engine.
set descriptor [macros_of fakeram7_128x64]
place_macro -macro_name $descriptor -orientation R0 \
    -location [list [expr {$west_of_banks - $descriptor_width}] [expr {$channel_low - $descriptor_height}]]

# The table macro stands between the realigner band and the write engine.
set table [macros_of fakeram7_256x32]
set table_x [expr {$west_of_banks - $descriptor_width - 4 * $macro_halo - $table_width}]
place_macro -macro_name $table -orientation R0 \
    -location [list $table_x [expr {$middle_y - $table_height / 2}]]

# The ingest FIFO is a column near the west edge, mirrored so that its pins
# face east towards the realigner, with the west port flops in front of it.
set fifo_x [expr {$core_lx + $west_strip}]
set fifo_y [expr {$middle_y - 2 * ($fifo_height + $snap)}]
foreach fifo [macros_of fakeregfile_64x64] {
    place_macro -macro_name $fifo -orientation MY -location [list $fifo_x $fifo_y]
    set fifo_y [expr {$fifo_y + $fifo_height + $snap}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# PINS
# The clock and reset pins sit at the middle of their edges, the APB clock a
# quarter of the way along the south edge.
set east_x $die_ux
set pin_step 0.192
set gap 2.0
place_pin -pin_name pcie_gen5_clk -layer M4 -location [list $east_x [expr {$middle_y + $pin_step}]] -force_to_die_boundary
place_pin -pin_name pcie_gen4_clk -layer M4 -location [list $east_x [expr {$middle_y - $pin_step}]] -force_to_die_boundary
place_pin -pin_name pcie_rst_n -layer M4 -location [list $east_x [expr {$middle_y - 3 * $pin_step}]] -force_to_die_boundary
place_pin -pin_name det_25g_clk -layer M4 -location [list 0 [expr {$middle_y + $pin_step}]] -force_to_die_boundary
place_pin -pin_name det_10g_clk -layer M4 -location [list 0 [expr {$middle_y - $pin_step}]] -force_to_die_boundary
place_pin -pin_name det_rst_n -layer M4 -location [list 0 [expr {$middle_y - 3 * $pin_step}]] -force_to_die_boundary
place_pin -pin_name scan_clk -layer M5 -location [list [expr {$die_ux / 2}] 0] -force_to_die_boundary
place_pin -pin_name apb_clk -layer M5 -location [list [expr {$die_ux / 4}] 0] -force_to_die_boundary

# The request stream is spread over the upper half of the east edge and the
# completion stream over the lower half, each bus in bit order, so that every
# port flop can stand beside its own pin. Packed as a group, the pins bunched at
# the channel mouth and took their flops with them.
set request [concat [ports_in_order pcie_rq_tdata*] [ports_in_order pcie_rq_thdr*] [ports_in_order pcie_rq_tkeep*] \
    pcie_rq_tlast pcie_rq_tvalid pcie_rq_tready]
set completion [concat [ports_in_order pcie_cpl_tdata*] [ports_in_order pcie_cpl_thdr*] [ports_in_order pcie_cpl_tkeep*] \
    pcie_cpl_tlast pcie_cpl_tvalid pcie_cpl_tready]
spread_pins $request $east_x [expr {$middle_y + $gap}] $core_uy $east_pin_layer
spread_pins $completion $east_x $core_ly [expr {$middle_y - 4 * $pin_step - $gap}] $east_pin_layer

# The detector stream takes the west edge, in bit order.
set detector [concat [ports_in_order det_tdata*] [ports_in_order det_tkeep*] [ports_in_order det_tid*] \
    [ports_in_order det_tuser*] det_tlast det_tvalid det_tready]
set_io_pin_constraint -region left:* -pin_names $detector
set_io_pin_constraint -group -order -pin_names $detector

# APB and interrupt pins lie west of the scan clock pin, scan pins east of it.
set apb [concat apb_rst_n [ports_in_order apb_paddr*] apb_psel apb_penable apb_pwrite [ports_in_order apb_pwdata*] \
    [ports_in_order apb_prdata*] apb_pready apb_pslverr [ports_in_order irq*]]
set scan [concat scan_mode scan_en [ports_in_order scan_in*] [ports_in_order scan_out*]]
set_io_pin_constraint -region bottom:0-[expr {$die_ux / 2 - $gap}] -pin_names $apb
set_io_pin_constraint -group -order -pin_names $apb

# The pin placer's place for the scan group moved with the netlist, 0.512 um
# west for release 2.0's, so the scan pins are put at release 1.2's places,
# in order, and the top's abstract stays as it is.
set scan_x $scan_pin_first
foreach pin $scan {
    place_pin -pin_name $pin -layer M7 -location [list $scan_x 0] -force_to_die_boundary
    set scan_x [expr {$scan_x + $scan_pin_pitch}]
}

# place_pin draws them 70 nm long where the pin placer draws 69, so each
# shape is drawn again to the placer's length.
set scan_pin_length [expr {round(0.069 * $dbu)}]
foreach pin $scan {
    foreach bpin [[$block findBTerm $pin] getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        set x_low [$box xMin]
        set x_high [$box xMax]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $x_low 0 $x_high $scan_pin_length
    }
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq "" || [scan_excluded [$inst getName] $scan_exclude]} continue
    swap_to_scan $block $inst [$db findMaster $twin]
    incr swapped
}
puts "FLOORPLAN $swapped flops swapped for scan flops"

write_stage 1_floorplan
