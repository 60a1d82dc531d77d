set platform $::env(FLOW_HOME)/platforms/asap7
set stage $::env(PICTURE_STAGE)
set layout_dir [file normalize [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeregfile_64x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $layout_dir/$stage.def

# Offscreen there is no window to fit, so the die is named as the area.
set die [[ord::get_db_block] getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $corner}]

# LAYOUT
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
select -name "spare_*" -type Inst -highlight 4
save_image -area $area -width 1000 $layout_dir/${stage}_layout.png
gui::clear_highlights -1
gui::clear_selections

# CONGESTION
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
save_image -area $area -width 1000 $layout_dir/${stage}_congestion.png

# SPARES
# Without wires and fill, so that the highlighted islands stand out.
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -name "spare_*" -type Inst -highlight 4
save_image -area $area -width 1000 $layout_dir/${stage}_spares.png
