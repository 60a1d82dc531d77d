# LIBRARIES
set slow_corner SS
set fast_corner FF
set main_sdc constraints/dundalk_dma_full.sdc
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* ICGx*DC_*}
set mode_sdc {FULL constraints/dundalk_dma_full.sdc HALF constraints/dundalk_dma_half.sdc SHIFT constraints/dundalk_dma_shift.sdc}

# FLOORPLAN
set utilization 0.54                ;# planned at the outline's sizing
set aspect_ratio 1.4                ;# height over width, upright outline
set core_sites 3114                 ;# 168.16 um, frozen outline
set core_rows 872                   ;# 235.44 um
set macro_halo 2.0
set min_channel 14.0
set east_strip 10.0                 ;# port flops between the stream buffer and the east edge
set east_pin_layer M4
set west_strip 8.0                  ;# port flops between the ingest FIFO and the west edge
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set scan_pin_first 114.192          ;# centre of scan_mode's pin on the south edge, um
set scan_pin_pitch 0.128
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_L

# The clock muxes' enable chains and the reset synchronizers stay plain flops.
set scan_exclude {u_core_clk.* u_det_clk.* u_apb_clk.*}

# POWER GRID
set rail_width 0.018
set strap_width_m7 0.288
set strap_pitch_m7 5.4
set strap_width_m8 0.8
set strap_pitch_m8 5.4
set strap_width_m9 0.8
set strap_pitch_m9 5.4
set strap_width_m5 0.12             ;# M5 and M6 over the macros only
set strap_pitch_m5 2.7
set strap_width_m6 0.288
set strap_pitch_m6 5.4
set cut_pitch_m6 0.078              ;# V6 cuts 45 nm apart, over the LEF's 34
set cut_pitch_m8 0.114
set bump_pitch 50.0
set bump_pad 16.0
set supply_voltage 0.7
set macro_power {fakeram7_64x256 5.0 fakeregfile_64x64 3.0 fakeram7_256x32 2.0 fakeram7_128x64 2.0}
set cell_power_density 0.3          ;# W/mm2 over the core, until a workload gives more
set ir_aim 1.5                      ;# percent of the supply, against a limit of 2

# PLACEMENT
set signal_layers M2-M7
set place_density 0.62
set east_depth 6.0                  ;# port cells stand within this distance of the east edge
set setup_margin 10

# SPARES
# Each grid island holds this mix, inputs tied low. The flops stay free for
# resizing and the scan stitching, the rest is dont_touch.
set spare_mix {
    INVx2_ASAP7_75t_L 2
    BUFx2_ASAP7_75t_L 1
    NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L 2
    AOI21x1_ASAP7_75t_L 1
    OAI21x1_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L 1
    XOR2x1_ASAP7_75t_L 1
    TIEHIx1_ASAP7_75t_L 1
    TIELOx1_ASAP7_75t_L 1
    SDFHx1_ASAP7_75t_L 2
}
set spare_islands 50
set spare_pitch 28.0                ;# grid over the core west of the east strip, um
set spare_min_share 0.25            ;# a tile with fewer cells than this share of the mean gets no island
set spare_bank_strip 12.0           ;# keep-out west of each stream-buffer bank, along its pins, um
set spare_clearance 1.0             ;# beyond each keep-out, um

# One group in the east strip for each half of the east edge, with the east
# port's own fast cells. Its flops go on the east branch.
set spare_east_mix {
    INVx2_ASAP7_75t_SL 1
    BUFx12f_ASAP7_75t_SL 1
    NAND2x1_ASAP7_75t_SL 1
    NOR2x2_ASAP7_75t_SL 1
    AOI21x1_ASAP7_75t_SL 1
    TIEHIx1_ASAP7_75t_L 1
    TIELOx1_ASAP7_75t_L 1
    SDFHx4_ASAP7_75t_SL 2
}

# SCAN
set scan_chains 16
set scan_band 2.16                  ;# eight rows to a serpentine band
set scan_tree_share 0.05            ;# a tree keeps chains of its own only this close to the mean length
set scan_balance 0.10               ;# longest chain at most this much over the shortest
set scan_first_stages {*.stage1_q*} ;# synchronizer first stages, never the end of a chain
set lockup_latch DLLx1_ASAP7_75t_L
set scan_port_buffer BUFx4_ASAP7_75t_L
set scan_leaf_window 16             ;# leaves looked ahead when chains are stitched again by leaf

# CLOCK TREE
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_wire_layer M5
set clock_leg_buffer BUFx16f_ASAP7_75t_SL
set clock_leg_step 200.0            ;# most wire between two buffers of a clock leg
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set macro_clock_levels 2            ;# tree levels above the register leaves
set macro_clock_step 40.0           ;# most wire, um, between two buffers of a macro's clock
set scan_delay_buffer BUFx4_ASAP7_75t_SL
set scan_balance_tolerance 12       ;# trees' mean arrivals in SHIFT, ps
# With -max_skew 40 the tree builder delayed the whole main core tree by
# about 35 ps on placement estimates (308.5 to 342.8 ps against 273.3 to
# 307.1 ps without it), with no narrower spread, and the east branch then
# had to follow it. The main trees are built without a bound.
set core_tree_skew {}                ;# -max_skew N bounds the main trees' own skew; empty leaves it to the tree builder
set core_root_gate OR3x4_ASAP7_75t_SL
set gated_tree_options {}           ;# further options for the trees behind the clock gates
set insertion_limit 350             ;# from each clock pin through its mux, ps
# The routed core skew has come out up to 3.1 ps over the placement estimate
# that this target is judged on, so the target keeps 6 ps of the 80 ps limit
# in hand. Each step costs the east outputs as much setup.
set east_skew_target 74            ;# east branch's earliest register behind the main core tree's latest, ps, placement estimate
set east_delay_buffer BUFx4_ASAP7_75t_SL
# East branch head sizes, strongest first. BUFx2 gave the branch's first
# buffer 103 ps of slew at SS, over the 75 ps limit, so the list ends at BUFx5.
set east_head_sizes {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    BUFx5_ASAP7_75t_SL}
set east_output_flop SDFHx4_ASAP7_75t_SL
set east_port_buffer BUFx12f_ASAP7_75t_SL
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ROUTING
set clock_layers M5-M7
set route_hold_margin -0.1          ;# just under 0: no padding of ends that meet hold
set extracted_hold_margin 5         ;# FULL's round on extracted wires (SHIFT's is below), for the sign-off timer's few ps
set shift_extracted_hold_margin 8  ;# SHIFT's round on extracted wires: its crossings from the detector side read up to 6 ps worse in sign-off
set shift_hold_uncertainty 10      ;# the SHIFT constraints' hold uncertainty on scan_clk
set shift_cross_tree_hold_uncertainty 16  ;# SHIFT's round, at registers captured from another tree: sign-off reads the core tree's scan leg up to 8 ps later
set east_shift_lead 0               ;# east branch ahead of the core tree's mean in SHIFT, ps
set shift_hold_margin 0             ;# on global routes; east outputs pay for any SHIFT pad with FULL setup
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}
