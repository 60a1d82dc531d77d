source flow/setup.tcl
source flow/lib/clock.tcl
read_db $layout_dir/4_cts.odb
set block [ord::get_db_block]

# The east branch's tree starts behind four more delay cells.
set net [$block findNet core_east_clk]
lassign [[[driver_inst $net] findITerm Y] getAvgXY] found x y
for {set count 0} {$count < 4} {incr count} {
    set sinks [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    insert_clock_buffer delayed_east_$count HB4xp67_ASAP7_75t_L $net $sinks $x $y
}
puts "DELAYED core_east_clk behind $count delay cells"
write_db $::env(DAMAGED_ODB)
