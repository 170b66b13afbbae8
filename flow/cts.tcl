source flow/setup.tcl
load_design
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# UNIT CLOCK GATES
# A gate that clocks a whole unit moves to the middle of its registers, so that its branch of the tree starts
# beside its group rather than where the placer left it.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {$sink eq $inst || [$iterm getIoType] ne "INPUT"} continue
        set box [$sink getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count < $clock_gate_group} continue
    set box [$inst getBBox]
    set x [expr {round($sum_x / $count - ([$box xMax] - [$box xMin]) / 2.0)}]
    set y [expr {round($sum_y / $count - ([$box yMax] - [$box yMin]) / 2.0)}]
    puts [format "FLOW clock gate %s: %d registers, moved %.1f um" [$inst getName] $count \
        [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double([$block getDbUnitsPerMicron])}]]
    $inst setLocation $x $y
}
detailed_placement

# CLOCK TREE
set tree_options {}
if {[info exists clock_buffer_distance]} {
    lappend tree_options -distance_between_buffers $clock_buffer_distance
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew {*}$tree_options

# Port budgets follow the built tree.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

# SCAN ORDER ALONG THE TREE
if {[info exists scan_restitch] && $scan_restitch} {
    source flow/scan_restitch.tcl
}

# REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $reports/clock_skew.rpt
report_clock_latency -include_internal_latency > $reports/clock_latency.rpt
source flow/report.tcl
write_stage
