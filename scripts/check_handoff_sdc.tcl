set platform $::env(CHECK_PLATFORM)
set corner [string toupper $::env(CHECK_CORNER)]
set macro_masters {fakeram_256x64 fakeram_256x128}

# CELLS
# Shift mode needs the clock gates' run-time copies, or the registers behind them lose their clock.
foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $::env(CHECK_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}

# DESIGN
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_spef $::env(CHECK_SPEF)

# HAND-OFF CONSTRAINTS ALONE
# The session starts in an empty folder, so a file that sources another one fails here.
cd $::env(CHECK_WORK)
read_sdc $::env(CHECK_SDC)
set helpers [concat [info commands at_mean_arrival] [info commands mean_clock_arrival] [namespace children ::]]
foreach name $helpers {
    if {[string match *clock_arrival* $name] || $name in {at_mean_arrival mean_clock_arrival}} {
        error "check_handoff_sdc: $name is defined after reading $::env(CHECK_SDC)"
    }
}
set unpropagated [lmap clock [all_clocks] { if {[$clock is_propagated]} continue; get_name $clock }]
if {[llength $unpropagated]} {
    error "check_handoff_sdc: ideal clocks $unpropagated"
}

# PORT PATHS
# Inputs one at a time, so that each end point's path from that input is its worst one; enumerating the paths of
# all inputs together returned a lesser path of a pair that other inputs crowded out. Outputs list several start
# points an end point.
set out [open $::env(CHECK_OUT).tmp w]
set count 0
proc record_paths {out side direction path_ends} {
    set found 0
    foreach end $path_ends {
        puts $out [join [list $side $direction [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]] [format %.4f [get_property $end slack]]] \t]
        incr found
    }
    return $found
}
foreach side {max min} {
    foreach port [all_inputs] {
        incr count [record_paths $out $side from [find_timing_paths -from $port -path_delay $side \
            -group_path_count 1000000 -endpoint_path_count 1]]
    }
    incr count [record_paths $out $side to [find_timing_paths -to [all_outputs] -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 10 -unique_paths_to_endpoint]]
}
close $out
file rename -force $::env(CHECK_OUT).tmp $::env(CHECK_OUT)
puts "check_handoff_sdc $corner: $count port paths"

# The SDC's driving cell on each clock port and the wire behind it, which the Liberty models leave out: the
# clock's arrival at the pins that the port drives.
foreach clock [all_clocks] {
    set port [lindex [get_property $clock sources] 0]
    set loads [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == input"]
    foreach load $loads {
        with_output_to_variable report [list report_arrival -digits 2 $load]
        if {![regexp "\\([get_name $clock] \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $report -> early late]} {
            error "check_handoff_sdc: no rising arrival of [get_name $clock] at [get_full_name $load]"
        }
        puts "check_handoff_sdc $corner: [get_name $clock] port driver and wire $early to $late ps at [get_full_name $load]"
    }
}
