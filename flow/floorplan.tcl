source flow/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $::env(DESIGN)
read_flow_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FIT IN THE FROZEN OUTLINE
# Flops count at their scan twins' area, since the swap below belongs to this stage.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    foreach {plain scan} $scan_flop_map {
        if {[string match "${plain}_*" $name]} {
            set twin [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
            set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        }
    }
    set cell_area [expr {$cell_area + $area}]
}
set tap [[ord::get_db] findMaster $tap_master]
set tap_share [expr {double([$tap getWidth]) / $dbu / (2.0 * $tap_distance)}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / $core_area + $tap_share}]
puts [format "FLOW floorplan: cells %.1f um2, macros %.1f um2, frozen core %.2f x %.2f um, expected utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100.0 * $utilization}]]
if {$utilization > $max_utilization} {
    error [format "floorplan: the netlist needs %.1f%% of the frozen core, over the %.0f%% that the outline allows" \
        [expr {100.0 * $utilization}] [expr {100.0 * $max_utilization}]]
}
if {abs($die_width - $core_width - 2 * $core_margin) > 1e-6 || abs($die_height - $core_height - 2 * $core_margin) > 1e-6} {
    error "floorplan: die $die_width x $die_height does not hold the core $core_width x $core_height at a $core_margin um margin"
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/macros.tcl
source flow/pins.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/scan_swap.tcl
source flow/pdn.tcl

# UTILIZATION
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "FLOW floorplan: utilization %.1f%% (cells, taps and macros %.1f um2 over %.1f um2)" \
    [expr {100.0 * $placed_area / ($core_width * $core_height)}] $placed_area [expr {$core_width * $core_height}]]

report_design_area
write_stage
