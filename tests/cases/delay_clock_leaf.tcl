source flow/setup.tcl
source flow/lib/scan.tcl
read_db $layout_dir/4_cts.odb
set block [ord::get_db_block]

# One core register's clock pin is moved behind eight delay cells.
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [clock_tree_of $inst] eq "u_core_clk"} {
        break
    }
}
set pin [get_pins [$inst getName]/CLK]
for {set count 0} {$count < 8} {incr count} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pin -buffer_name delayed_leaf -net_name delayed_leaf
}
puts "DELAYED [$inst getName]/CLK behind $count delay cells"
write_db $::env(DAMAGED_ODB)
