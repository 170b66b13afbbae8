proc check_require {path} {
    if {![file readable $path]} {
        error "missing input $path"
    }
    return $path
}

set platform $::env(CHECK_PLATFORM)
set corner $::env(CHECK_CORNER)
if {$corner ni {SS FF TT}} {
    error "corner $corner is none of SS, FF, TT"
}
set_thread_count $::env(CHECK_THREADS)

read_lef [check_require $platform/lef/asap7_tech_1x_201209.lef]
read_lef [check_require $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
read_lef [check_require $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach master {fakeram_256x64 fakeram_256x128} {
    read_lef [check_require $platform/lef/$master.lef]
}

foreach vt {LVT SLVT} {
    read_liberty [check_require $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
    read_liberty [check_require $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
    read_liberty [check_require $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz]
    read_liberty [check_require $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
    # Shift mode reads clock gate views whose clock arcs hold with the test enable high.
    if {[info exists ::env(CHECK_SEQ_DIR)] && $::env(CHECK_SEQ_DIR) ne ""} {
        read_liberty [check_require $::env(CHECK_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    } else {
        read_liberty [check_require $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    }
}
# The SRAMs have one view for every corner.
foreach master {fakeram_256x64 fakeram_256x128} {
    read_liberty [check_require $platform/lib/NLDM/$master.lib]
}

read_def [check_require $::env(CHECK_DEF)]

# Port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc [check_require $::env(CHECK_SDC)]
set_propagated_clock [all_clocks]
read_spef [check_require $::env(CHECK_SPEF)]
