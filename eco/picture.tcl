set platform $::env(FLOW_HOME)/platforms/asap7
set layout_dir [file normalize $::env(LAYOUT_DIR)]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeregfile_64x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $layout_dir/final.def

set die [[ord::get_db_block] getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $corner}]

# NEW CELLS
# Cells placed by the edit and by its hold repair, over the base cells with
# the wires hidden.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Misc/Scale bar" visible true
foreach report [glob $layout_dir/*_cells.rpt] {
    set fh [open $report]
    foreach line [split [read $fh] "\n"] {
        if {[lindex $line 0] in {added repair}} {
            select -type Inst -name [lindex $line 1] -highlight 0
        }
    }
    close $fh
}
save_image -area $area -width 1000 $layout_dir/final_eco_cells.png
