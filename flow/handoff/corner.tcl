source flow/dundalk_dma.cfg.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set top dundalk_dma
set corner $::env(VIEW_CORNER)
set process [dict get [list slow $slow_corner fast $fast_corner] $corner]

set_thread_count $::env(THREADS)

# LIBERTY
# One corner a session, so that no figure can come from the other corner. The
# macros have a typical view only, and figures that rest on them are estimates.
# The views read the kit's own sequential Liberty in every mode, which is
# what handoff_liberty gives outside SHIFT.
source flow/handoff/liberty_files.tcl
define_corners $corner
foreach library [handoff_liberty $process FULL] {
    read_liberty -corner $corner $library
}
