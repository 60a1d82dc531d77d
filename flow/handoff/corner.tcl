source flow/dundalk_dma.cfg.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set top dundalk_dma
set macros {fakeregfile_64x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64}
set corner $::env(VIEW_CORNER)
set process [dict get [list slow $slow_corner fast $fast_corner] $corner]

set_thread_count $::env(THREADS)

# LIBERTY
# One corner a session, so that no figure can come from the other corner. The
# macros have a typical view only, and figures that rest on them are estimates.
define_corners $corner
foreach vt {LVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${process}_nldm_*.lib.gz] {
        read_liberty -corner $corner $library
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}
