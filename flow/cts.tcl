source flow/setup.tcl
load_design
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Port budgets follow the built tree.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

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
