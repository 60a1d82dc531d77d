source flow/setup.tcl
read_stage 6_eco

# SUPPLIES
global_connect
check_placement

# NETLIST AND LAYOUT
write_verilog $layout_dir/final.v
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
