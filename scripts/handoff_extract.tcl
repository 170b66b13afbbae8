source flow/settings.tcl
set platform $::env(FLOW_PLATFORM)
set_thread_count $::env(FLOW_THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $::env(HANDOFF_DEF)

# CUT RESISTANCES
# The technology LEF gives the cuts no resistance, so they are set in ohms as sign-off's extraction sets them: the
# kit's via figures for V1 to V8, V8's figure again for V9, and none for V0.
set cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {name ohms} $cut_ohms {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        error "handoff_extract: no cut layer $name in the technology"
    }
    $layer setResistance $ohms
}

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF).tmp
file rename -force $::env(HANDOFF_SPEF).tmp $::env(HANDOFF_SPEF)
puts "FLOW handoff extraction $::env(HANDOFF_CORNER): [file tail $::env(HANDOFF_SPEF)] from [file tail $::env(HANDOFF_DEF)]"
