source flow/setup.tcl
load_design
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
# Only for the scan order.
global_placement -density $place_density -overflow 0.3 -random_seed $::env(FLOW_SEED)

source flow/scan_stitch.tcl
# The lockup latch's exception needs the latch.
source $flow_crossings

# PORT BUFFERS
# Ports under case analysis get theirs by hand.
buffer_ports
foreach port {scan_mode} {
    insert_buffer -net $port -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# PLACEMENT WITH TIMING
global_placement -timing_driven -routability_driven -incremental -density $place_density \
    -random_seed $::env(FLOW_SEED)

# The density caps in the pin channels have served the placer; the legalizer would take them as hard.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source flow/report.tcl
write_stage
