source flow/setup.tcl
set ::clock_tree_built 1
load_design
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
read_guides $build/5_grt.guide
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# FILL
# Plain fillers only: decaps placed after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

source flow/route_checks.tcl

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source flow/report.tcl
write_stage
