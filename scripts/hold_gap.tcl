set side $::env(HOLD_GAP_SIDE)
set out $::env(HOLD_GAP_OUT)
set spef [expr {[info exists ::env(HOLD_GAP_SPEF)] ? $::env(HOLD_GAP_SPEF) : ""}]

# LOAD
if {$side eq "flow"} {
    source flow/setup.tcl
    # The gap is measured on the constraints as sign-off reads them, without the flow's port allowance.
    unset -nocomplain hold_port_flow_gap
    read_db $::env(HOLD_GAP_ODB)
    set ::clock_tree_built 1
    read_flow_sdc
    set_propagated_clock [all_clocks]
    if {$spef eq ""} {
        extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    } else {
        foreach corner {ss ff} { read_spef -corner $corner $spef }
    }
    set scope [list -corner ff]
} elseif {$side eq "signoff"} {
    set platform $::env(HOLD_GAP_PLATFORM)
    set_thread_count $::env(HOLD_GAP_THREADS)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach master {fakeram_256x64 fakeram_256x128} { read_lef $platform/lef/$master.lef }
    # Sign-off reads its own copies of the sequential libraries, with the clock gates' arcs unconditional.
    set seq_dir [expr {[info exists ::env(HOLD_GAP_SEQ_DIR)] ? $::env(HOLD_GAP_SEQ_DIR) : "$platform/lib/NLDM"}]
    foreach vt {LVT SLVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
        read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
    }
    foreach master {fakeram_256x64 fakeram_256x128} { read_liberty $platform/lib/NLDM/$master.lib }
    read_def $::env(HOLD_GAP_DEF)
    set ::clock_tree_built 1
    read_sdc $::env(HOLD_GAP_SDC)
    set_propagated_clock [all_clocks]
    read_spef $spef
    set scope {}
} else {
    error "HOLD_GAP_SIDE is $side, neither flow nor signoff"
}

# ENDPOINTS
if {[info exists ::env(HOLD_GAP_ENDS)]} {
    set handle [open $::env(HOLD_GAP_ENDS)]
    set ends [split [string trim [read $handle]] "\n"]
    close $handle
} else {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min {*}$scope -group_path_count $::env(HOLD_GAP_COUNT) \
        -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [get_full_name [$path_end pin]]
    }
    # Paths from input ports are listed too, with their port, since a port allowance of its own would otherwise go
    # unchecked once repair has lifted them out of the worst endpoints.
    foreach path_end [find_timing_paths -path_delay min {*}$scope -from [all_inputs -no_clocks] \
        -group_path_count $::env(HOLD_GAP_COUNT) -endpoint_path_count 1 -sort_by_slack] {
        lappend ends "[get_full_name [$path_end pin]] [get_full_name [get_property $path_end startpoint]]"
    }
    file mkdir $out
    set handle [open $out/ends.txt w]
    puts $handle [join $ends "\n"]
    close $handle
}
if {![llength $ends]} {
    error "no endpoints"
}

# PATHS
# One report a path, so that each endpoint's own worst path is kept.
file mkdir $out
report_worst_slack -min > $out/worst.txt
set index 0
foreach end $ends {
    lassign $end name port
    set from [expr {$port eq "" ? {} : [list -from [get_ports $port]]}]
    report_checks -path_delay min {*}$scope {*}$from -to [get_pins $name] -format json > [format "%s/%04d.json" $out $index]
    incr index
}
puts "hold_gap $side: $index endpoints reported in $out"
