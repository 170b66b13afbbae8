proc check_require {path} {
    if {![file readable $path]} {
        error "missing input $path"
    }
    return $path
}

set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "(no corner)"}]
set status [catch {
    set platform $::env(CHECK_PLATFORM)
    if {$corner ni {SS FF TT}} {
        error "corner $corner is none of SS, FF, TT"
    }
    set_thread_count $::env(CHECK_THREADS)

    # LIBRARIES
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
        read_liberty [check_require $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    }
    # The SRAMs have one view for every corner, so their leakage is the same at every corner.
    foreach master {fakeram_256x64 fakeram_256x128} {
        read_liberty [check_require $platform/lib/NLDM/$master.lib]
    }

    # LAYOUT
    # The reader can leave out a component whose master it does not know, so the count declared in the DEF is
    # compared with the instances read.
    set def [check_require $::env(CHECK_DEF)]
    set declared {}
    set handle [open $def]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} break
    }
    close $handle
    if {$declared eq ""} {
        error "no COMPONENTS section in $def"
    }
    read_def $def
    set instances [get_cells *]
    if {[llength $instances] != $declared} {
        error "[llength $instances] instances read, $declared components declared in $def"
    }

    # Pin states of the kit's cells weight their leakage. The function mode's case analysis holds the scan pins,
    # and every other pin is at the default duty of one half.
    read_sdc [check_require $::env(CHECK_SDC)]
    set scene [sta::cmd_scene]

    # LEAKAGE BY INSTANCE
    foreach group {LVT SLVT macro} {
        set leakage($group) 0.0
        set cells($group) 0
    }
    set physical 0
    set by_instance {}
    set unmodelled {}
    set unflavored {}
    set unread {}
    foreach instance $instances {
        set master [get_property $instance ref_name]
        set library_cell [$instance liberty_cell]
        if {$library_cell eq "NULL" || $library_cell eq ""} {
            if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
                incr physical
            } else {
                lappend unmodelled "[get_full_name $instance] ($master)"
            }
            continue
        }
        if {[string match fakeram* $master]} {
            set group macro
        } elseif {[string match *_ASAP7_75t_SL $master]} {
            set group SLVT
        } elseif {[string match *_ASAP7_75t_L $master]} {
            set group LVT
        } else {
            lappend unflavored "[get_full_name $instance] ($master)"
            continue
        }
        set power [lindex [sta::instance_power $instance $scene] 2]
        if {![string is double -strict $power] || $power != $power || $power < 0.0} {
            lappend unread "[get_full_name $instance] ($master)"
            continue
        }
        set leakage($group) [expr {$leakage($group) + $power}]
        incr cells($group)
        lappend by_instance [get_full_name $instance] $master $power
    }

    set failures {}
    if {[llength $unmodelled]} {
        lappend failures "[llength $unmodelled] instances without a $corner Liberty model, first [lrange $unmodelled 0 4]"
    }
    if {[llength $unflavored]} {
        lappend failures "[llength $unflavored] instances of neither LVT nor SLVT, first [lrange $unflavored 0 4]"
    }
    if {[llength $unread]} {
        lappend failures "[llength $unread] instances without a leakage figure, first [lrange $unread 0 4]"
    }
    if {$cells(macro) != $::env(CHECK_MACROS)} {
        lappend failures "$cells(macro) SRAMs, expected $::env(CHECK_MACROS)"
    }
    if {$cells(LVT) + $cells(SLVT) == 0 || $leakage(LVT) + $leakage(SLVT) <= 0.0} {
        lappend failures "no standard-cell leakage"
    }

    # The per-instance sums must add up to the design total of the same session.
    set design_leakage [lindex [sta::design_power $scene] 2]
    set summed [expr {$leakage(LVT) + $leakage(SLVT) + $leakage(macro)}]
    if {![string is double -strict $design_leakage] || abs($summed - $design_leakage) > 1e-3 * $design_leakage} {
        lappend failures [format "instances sum to %.3f uW, design total %s W" [expr {$summed * 1e6}] $design_leakage]
    }

    # LEAKAGE OF EACH INSTANCE
    if {[info exists ::env(CHECK_LEAKAGE_INSTANCES)]} {
        set handle [open $::env(CHECK_LEAKAGE_INSTANCES) w]
        foreach {name master power} $by_instance {
            puts $handle "$name $master $power"
        }
        close $handle
    }

    # REPORT
    set standard [expr {$leakage(LVT) + $leakage(SLVT)}]
    puts [format "leakage %s: standard cells %.2f uW in %d cells (LVT %.2f uW in %d, SLVT %.2f uW in %d)" \
        $corner [expr {$standard * 1e6}] [expr {$cells(LVT) + $cells(SLVT)}] [expr {$leakage(LVT) * 1e6}] \
        $cells(LVT) [expr {$leakage(SLVT) * 1e6}] $cells(SLVT)]
    puts [format "leakage %s: macros %.2f uW in %d SRAMs" $corner [expr {$leakage(macro) * 1e6}] $cells(macro)]
    puts [format "leakage %s: %d fill, decap and tap cells without a model left out; design total %.2f uW" \
        $corner $physical [expr {$design_leakage * 1e6}]]

    foreach failure $failures {
        puts "FAIL leakage $corner: $failure"
    }
    if {[llength $failures]} { error "see the lines above" }
} message]

if {$status} {
    puts "report_leakage $corner: FAIL ($message)"
    exit 1
}
puts "report_leakage $corner: PASS"
exit 0
