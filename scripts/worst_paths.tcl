set status [catch {
    set platform $::env(PATHS_PLATFORM)
    set corner $::env(PATHS_CORNER)
    set mode $::env(PATHS_MODE)
    set out $::env(PATHS_OUT)
    set overall $::env(PATHS_COUNT)
    set per_unit $::env(PATHS_PER_UNIT)
    set side [dict get {SS max FF min} $corner]
    set spef $::env(PATHS_PARASITICS)/$corner.spef
    set sdc $::env(PATHS_SDC_[string toupper $mode])
    foreach path [list $::env(PATHS_DEF) $spef $sdc] {
        if {![file readable $path]} { error "missing input $path" }
    }
    set_thread_count $::env(PATHS_THREADS)

    # LIBRARIES
    # The clock gates' falling clock arc holds only when (ENA) + (!ENA * SE). With that condition the timer stops
    # the clock at the gates in shift mode, where scan_en is 1, so a copy without it is read.
    proc unconditional_gates {library folder} {
        set in [open $library]
        set text [read $in]
        close $in
        set condition {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
        if {![regsub -all $condition $text {\1} text]} {
            error "no conditional clock-gate arc in $library"
        }
        file mkdir $folder
        set copy $folder/[file tail $library]
        set out [open $copy w]
        puts -nonewline $out $text
        close $out
        return $copy
    }

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master {fakeram_256x64 fakeram_256x128} {
        read_lef $platform/lef/$master.lef
    }
    foreach vt {LVT SLVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        read_liberty [unconditional_gates $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib $out.liberty]
    }
    # The SRAMs have a typical view only, read at every corner.
    foreach master {fakeram_256x64 fakeram_256x128} {
        read_liberty $platform/lib/NLDM/$master.lib
    }
    read_def $::env(PATHS_DEF)

    # CONSTRAINTS
    # The parasitics come first so that the port budgets count from the routed tree. They are read again after
    # the SDC, because a set_load reaches the reduced nets only then.
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    read_spef $spef

    # ENDPOINTS
    proc unit {pin} {
        if {[get_property $pin is_port]} { return port }
        set name [get_full_name [get_cells -of_objects $pin]]
        set parts [split $name .]
        set last [lsearch -all -glob [lrange $parts 0 end-1] u_*]
        if {![llength $last]} {
            return [regsub -all {[0-9]+} [lindex $parts 0] N]
        }
        return [regsub -all {\[[0-9]+\]} [join [lrange $parts 0 [lindex $last end]] .] {}]
    }
    proc master {pin} {
        if {[get_property $pin is_port]} { return port }
        get_property [get_cells -of_objects $pin] ref_name
    }
    proc clock_name {clock} {
        if {$clock eq "NULL" || $clock eq ""} { return - }
        get_name $clock
    }

    set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { error "no timed endpoints" }
    set facts [open $out.tsv.tmp w]
    puts $facts [join {rank slack role endpoint end_unit end_master startpoint start_unit start_master capture path_delay} \t]
    set chosen {}
    set taken {}
    set rank 0
    foreach end $ends {
        incr rank
        set end_pin [get_property $end endpoint]
        set start_pin [get_property $end startpoint]
        set key [list [unit $end_pin] [unit $start_pin] [master $end_pin] [master $start_pin]]
        set row [list $rank [format %.2f [get_property $end slack]] [$end check_role] [get_full_name $end_pin] \
            [lindex $key 0] [lindex $key 2] [get_full_name $start_pin] [lindex $key 1] [lindex $key 3] \
            [clock_name [$end target_clk]] [$end is_path_delay]]
        puts $facts [join $row \t]
        # Keep the worst few for each pair of units, capture clock, exception and SRAM, so that every class has its
        # worst endpoints in the report.
        set pair [concat [lrange $key 0 1] [lrange $row end-1 end] [regexp {fakeram} [lrange $key 2 3]]]
        dict incr taken $pair
        if {$rank <= $overall || [dict get $taken $pair] <= $per_unit} {
            dict set chosen [get_full_name $end_pin] $end_pin
        }
    }
    close $facts
    file rename -force $out.tsv.tmp $out.tsv
    # A later search frees these path ends.
    set count [llength $ends]
    set worst [format %.2f [get_property [lindex $ends 0] slack]]
    unset ends

    # PATHS
    close [open $out.rpt.tmp w]
    dict for {name pin} $chosen {
        report_checks -path_delay $side -to $pin -format full_clock_expanded -fields {input_pin} -digits 2 >> $out.rpt.tmp
    }
    file rename -force $out.rpt.tmp $out.rpt

    puts "worst_paths $mode $corner: $count endpoints, worst $side slack $worst ps, [dict size $chosen] paths in $out.rpt"
} message]

if {$status} {
    puts "worst_paths: FAIL ($message)"
    exit 1
}
puts "worst_paths $::env(PATHS_MODE) $::env(PATHS_CORNER): PASS"
exit 0
