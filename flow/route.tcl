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

# ROUTE CHECKS
# A signal net with two or more pins and no wire is unrouted; the supplies must each be one connected grid.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set check_file [open $reports/route_checks.rpt w]
puts $check_file "unrouted nets [llength $unrouted]"
foreach name [lrange $unrouted 0 19] {
    puts $check_file "  $name"
}
close $check_file
puts "FLOW 6_route: unrouted nets [llength $unrouted]"
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source flow/report.tcl
write_stage
