source flow/dundalk_dma.cfg.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set top dundalk_dma
set macros {fakeregfile_64x64 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64}
set site_width 0.054
set row_height 0.270

set_thread_count $::env(THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# LIBERTY
# The macros have a typical view only, so every corner reads the same file.
# A script that measures at the typical corner too sets analysis_corners
# before it sources this file.
if {![info exists analysis_corners]} {
    set analysis_corners [list slow $slow_corner fast $fast_corner]
}
define_corners {*}[dict keys $analysis_corners]
foreach {corner process} $analysis_corners {
    foreach vt {LVT SLVT} {
        foreach library [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${process}_nldm_*.lib.gz] {
            read_liberty -corner $corner $library
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach macro $macros {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# Read a stage's database with the main constraints and wire values.
proc read_stage {name} {
    global layout_dir main_sdc platform dont_use
    read_db $layout_dir/$name.odb
    read_sdc $main_sdc
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
    set_dont_use $dont_use
}

# Save a stage as database and DEF.
proc write_stage {name} {
    global layout_dir
    write_db $layout_dir/$name.odb
    write_def $layout_dir/$name.def
}

# EXTRACTED WIRES FOR THE TIMER
# The layout tool's extraction reaches the timer only through a parasitics
# file, so each extraction is written and read back for both corners. The
# technology LEF gives the cut layers no resistance; they get the kit's own
# via resistances (the platform's RC table, in ohms) before extraction.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

proc load_extracted_parasitics {spef} {
    global platform cut_resistance analysis_corners
    set tech [ord::get_db_tech]
    dict for {layer ohms} $cut_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner [dict keys $analysis_corners] {
        read_spef -corner $corner $spef
    }
}
