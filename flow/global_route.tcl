source flow/setup.tcl
set ::clock_tree_built 1
load_design
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 50 -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental -allow_congestion
write_guides $build/$stage.guide

estimate_parasitics -global_routing
source flow/report.tcl
write_stage
