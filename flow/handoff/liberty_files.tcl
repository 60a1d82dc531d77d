# In SHIFT, scan_en holds the SE pin of every clock gate at 1, and the timer
# then passes no clock edge through the kit's ICG cells, whose falling
# CLK to GCLK arc is conditional on ENA + !ENA*SE. That mode reads a copy of
# the sequential Liberty without the condition, as sign-off does, so that
# the registers behind the clock gates are timed.
proc handoff_liberty {process mode} {
    global platform
    set files {}
    foreach vt {LVT SLVT} {
        lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${process}_nldm_*.lib.gz]
        set sequential asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        if {$mode eq "SHIFT"} {
            lappend files $::env(HANDOFF_WORK)/liberty/$sequential
        } else {
            lappend files $platform/lib/NLDM/$sequential
        }
    }
    foreach macro {fakeregfile_64x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64} {
        lappend files $platform/lib/NLDM/$macro.lib
    }
    return $files
}
