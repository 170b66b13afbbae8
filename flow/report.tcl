# REPORTS
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
puts [format "FLOW %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $setup_slack $setup_tns $hold_slack]
foreach corner {ss ff} {
    report_checks -path_delay max -corner $corner -format end -endpoint_count 1 -digits 1 > $reports/worst_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -format end -endpoint_count 1 -digits 1 > $reports/worst_hold_$corner.rpt
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/hold_paths.rpt
# The check runs with scan_en held as sign-off holds it, since the flow leaves it free.
set_case_analysis 0 [get_ports scan_en]
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $reports/check_setup.rpt
unset_case_analysis [get_ports scan_en]
report_tns -digits 1 > $reports/tns.rpt
report_wns -digits 1 >> $reports/tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/drv.rpt
report_design_area
report_design_area > $reports/area.rpt

# CELL COUNTS
set counts [dict create cells 0 buffers 0 taps 0 macros 0 slvt 0 flops 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        dict incr counts macros
    } elseif {[regexp {^(FILLER|DECAP)} $master]} {
        continue
    } elseif {[string match TAPCELL* $master]} {
        dict incr counts taps
    } else {
        dict incr counts cells
        if {[regexp {^(BUF|HB|CKINV)} $master]} { dict incr counts buffers }
        if {[regexp {^(DFF|SDF)} $master]} { dict incr counts flops }
        if {[string match *_SL $master]} { dict incr counts slvt }
    }
}
puts [format "FLOW %s: %d cells (%d without buffers), %d flops, %d taps, %d macros, SLVT %.1f%%" $stage \
    [dict get $counts cells] [expr {[dict get $counts cells] - [dict get $counts buffers]}] [dict get $counts flops] \
    [dict get $counts taps] [dict get $counts macros] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
