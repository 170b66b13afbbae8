set platform $::env(CHECK_PLATFORM)
set_thread_count $::env(CHECK_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
foreach master {fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(CHECK_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(CHECK_SPEF).tmp
file rename -force $::env(CHECK_SPEF).tmp $::env(CHECK_SPEF)
