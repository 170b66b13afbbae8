# FLOORPLAN
# The outline is frozen since RTL freeze and belongs to the integrator: a netlist that no longer fits stops the
# floorplan instead of moving it.
set die_width 250.56
set die_height 168.48
set core_margin 2.16           ;# die edge to core edge
set core_width 246.24
set core_height 164.16
set core_utilization 0.63      ;# planned at freeze: cells, taps and macros over the core
set max_utilization 0.65       ;# the floorplan stops above this
set core_aspect 1.5            ;# width over height
set core_grid 2.16             ;# 8 rows, 45 M4 tracks, 40 sites
set site asap7sc7p5t

# MACROS
set macro_masters {fakeram_256x64 fakeram_256x128}
set macro_channel 17.28        ;# shared pin channel between a mirrored pair
set macro_halo 1.08            ;# rows cut around each macro
set channel_density 60         ;# placement density cap in pin channels, percent, to leave room for hold buffers
# Frozen lower-left corners in um, by instance
set macro_places {
    gen_chain[0].u_xf_ram_0   MY   2.160 124.320
    gen_chain[0].u_xf_ram_1   R0  36.160 124.320
    gen_chain[0].u_xf_ram_2   MY  52.880 124.320
    gen_chain[0].u_xf_ram_3   R0  86.880 124.320
    gen_chain[1].u_xf_ram_0   MY   2.160   2.160
    gen_chain[1].u_xf_ram_1   R0  36.160   2.160
    gen_chain[1].u_xf_ram_2   MY  52.880   2.160
    gen_chain[1].u_xf_ram_3   R0  86.880   2.160
    u_prof_ram                R0 130.240  82.320
    u_wien_ram                R0 130.240   2.160
    gen_chain[0].u_hist_ram_0 MY 146.960  82.320
    gen_chain[0].u_hist_ram_1 R0 180.960  82.320
    gen_chain[1].u_hist_ram_0 MY 197.680  82.320
    gen_chain[1].u_hist_ram_1 R0 231.680  82.320
}

# PINS
set pin_pitch 0.192
set pin_layer_horizontal M4
set pin_layer_vertical M5
# Frozen first pin of each edge in um, along the edge; the order is the frozen pin order
set pin_starts {west 92.400 east 51.360 south 149.120}

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25            ;# per row 2x this, rows offset; the kit allows 30 um to a tap

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set pdn_top_layer M9

# SCAN
set scan_chains 16
set scan_cfg_chain 15          ;# chain that starts in the cfg_clk domain
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan_lockup DLLx1_ASAP7_75t_L
set scan_enable_fanout 24

# PLACEMENT
set place_density 0.68
set setup_margin 20            ;# ps, kept in hand for extraction and sign-off

# HOLD
# Every repair aims at the sign-off margin plus the measured excess of the flow's own FF hold slack over
# sign-off's on the same routed database.
set hold_signoff_margin 10     ;# ps at FF; flat top-level timing read 4 to 6 ps less than the block alone
set hold_flow_gap 2.5          ;# ps; the largest excess over sign-off's worst 100 endpoints was 2.3
set hold_margin [expr {$hold_signoff_margin + $hold_flow_gap}]

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30          ;# ps, the builder's own figure at its corner
set clock_gate_group 64        ;# registers behind a clock gate that moves it to their middle

# GLOBAL ROUTE
set route_adjustment 0.25

# FILL
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
