source flow/settings.tcl
set platform $::env(FLOW_PLATFORM)
set corner [string toupper $::env(HANDOFF_CORNER)]
set_thread_count $::env(FLOW_THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}

# The clock gates' views come from the run-time copies, in which a gate with its test enable held still passes the
# clock, so that shift mode reaches the same registers as sign-off.
foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $::env(HANDOFF_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}

read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS AS SIGNED OFF
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# REFERENCE PINS
# The timer's own copy of the constraints names the register that each clock's port delays count from.
set written $::env(HANDOFF_OUT).sdc
write_sdc -no_timestamp -digits 6 $written
set references {}
set handle [open $written]
foreach line [split [read $handle] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} \
            $line -> kind clock pin]} {
        dict set references $clock $pin 1
    }
}
close $handle

set out [open $::env(HANDOFF_OUT).tmp w]
dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
        error "handoff_reference: $clock has [dict size $pins] reference pins: [dict keys $pins]"
    }
    set pin [lindex [dict keys $pins] 0]
    # Bus brackets in the name are literal, not a pattern.
    set object [get_pins [string map {[ \\[ ] \\]} $pin]]
    with_output_to_variable report [list report_arrival -digits 4 $object]
    if {![regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $report -> early late]} {
        error "handoff_reference: no rising arrival of $clock at $pin in: $report"
    }
    puts $out [join [list reference $clock $pin $early $late] \t]
    puts [format "FLOW handoff reference %s %s: %s, early %.1f ps, late %.1f ps" $::env(HANDOFF_MODE) $corner $pin $early $late]
}
close $out
file rename -force $::env(HANDOFF_OUT).tmp $::env(HANDOFF_OUT)
