source flow/setup.tcl
read_db $layout_dir/4_cts.odb
set block [ord::get_db_block]

# One leaf buffer of the core tree becomes the kit's weakest delay cell.
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        break
    }
}
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
puts "WEAKENED [$inst getName] to HB1xp67_ASAP7_75t_L"
write_db $::env(DAMAGED_ODB)
