# FLOORPLAN
set core_utilization 0.63      ;# cells, taps and macros over the core
set core_aspect 1.5            ;# width over height
set core_grid 2.16             ;# 8 rows, 45 M4 tracks, 40 sites
set core_margin 2.16           ;# die edge to core edge
set site asap7sc7p5t

# MACROS
set macro_masters {fakeram_256x64 fakeram_256x128}
set macro_channel 17.28        ;# shared pin channel between a mirrored pair
set macro_halo 1.08            ;# rows cut around each macro
set channel_density 60         ;# placement density cap in pin channels, percent, to leave room for hold buffers

# PINS
set pin_pitch 0.192
set pin_layer_horizontal M4
set pin_layer_vertical M5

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
set hold_margin 5              ;# ps, at the fast corner

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 40          ;# ps

# GLOBAL ROUTE
set route_adjustment 0.25

# FILL
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
