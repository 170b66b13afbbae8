# Written by 'make handoff' (scripts/write_handoff_sdc.py) from constraints/chest_func.sdc, func mode, corner SS, layout 8_recover.
# CLOCKS
create_clock -name core_clk -period 709 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Clocks are propagated through the block's tree.
set_propagated_clock [all_clocks]

# TEST PINS
# Scan is off in function: the reset synchronizers are in use and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
# Scan is off in function: every flop loads its data input.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# CORE PORTS
set core_inputs [get_ports {pilot_valid pilot_data[*] pilot_symbol[*] pilot_subcarrier[*] est_ready}]
set core_outputs [get_ports {pilot_ready est_valid est_data[*] est_symbol[*] est_subcarrier[*]}]
# Port delays on core_clk are counted from the clock edge at the port. Each is the outside budget plus
# or minus the clock's arrival at SS at u_denoise.u_noise_floor.compare_x[5]$_DFF_P_/CLK,
# the register nearest the mean arrival: 241.2 ps late (-max) and 208.7 ps early (-min).
set_input_delay -clock core_clk -max 521.2 $core_inputs ;# 280 + 241.2
set_input_delay -clock core_clk -min 208.7 $core_inputs ;# 0 + 208.7
set_output_delay -clock core_clk -max 113.8 $core_outputs ;# 355 - 241.2
set_output_delay -clock core_clk -min -208.7 $core_outputs ;# 0 - 208.7

# REGISTER PORT
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
# Port delays on cfg_clk are counted from the clock edge at the port. Each is the outside budget plus
# or minus the clock's arrival at SS at u_cfg_bridge.core_up_q$_DFF_P_/CLK,
# the register nearest the mean arrival: 68.4 ps late (-max) and 58.1 ps early (-min).
set_input_delay -clock cfg_clk -max 4568.4 $cfg_inputs ;# 4500 + 68.4
set_input_delay -clock cfg_clk -min 58.1 $cfg_inputs ;# 0 + 58.1
set_output_delay -clock cfg_clk -max 4431.6 $cfg_outputs ;# 4500 - 68.4
set_output_delay -clock cfg_clk -min -58.1 $cfg_outputs ;# 0 - 58.1

# SCAN PORTS
# Chain 15 starts in the cfg_clk domain, the others in the core_clk domain.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay -clock core_clk -max 524.8 $scan_core_inputs ;# 283.6 + 241.2
set_input_delay -clock core_clk -min 208.7 $scan_core_inputs ;# 0 + 208.7
set_input_delay -clock cfg_clk -max 4068.4 [get_ports {scan_in[15]}] ;# 4000 + 68.4
set_input_delay -clock cfg_clk -min 58.1 [get_ports {scan_in[15]}] ;# 0 + 58.1
set_output_delay -clock core_clk -max 42.4 [get_ports {scan_out[*]}] ;# 283.6 - 241.2
set_output_delay -clock core_clk -min -208.7 [get_ports {scan_out[*]}] ;# 0 - 208.7

# RESETS
# Both resets assert asynchronously and are released by two-flop synchronizers. The bound keeps an assertion
# quick at the synchronizers' asynchronous clears, which is all it reaches here. What a clear drives is not timed
# from the port: the core-up flag enters the register bridge at cfg_clk registers.
# The bound ignored the reference pin's arrival at sign-off, which the plain output delays now hold,
# so it is cut by that arrival on the way to each output.
set_max_delay 709 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_max_delay 467.8 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}] -to $core_outputs ;# 709 - 241.2
set_max_delay 640.6 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}] -to $cfg_outputs ;# 709 - 68.4
set_max_delay 467.8 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}] -to [get_ports {scan_out[*]}] ;# 709 - 241.2
# The reset ports are asynchronous, so they have no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# CROSSINGS
# REGISTER PORT CROSSINGS
# The request level enters a two-flop synchronizer, and the bound keeps most of a core_clk period for resolution.
set_max_delay 709 -ignore_clock_latency -from [get_cells u_cfg_bridge.request_level*] -to [get_cells u_cfg_bridge.u_request_sync.meta*]
# Synchronized level, so there is no hold requirement across the two clocks.
set_false_path -hold -from [get_cells u_cfg_bridge.request_level*] -to [get_cells u_cfg_bridge.u_request_sync.meta*]

# The done level enters the cfg_clk synchronizer under the same bound as the request.
set_max_delay 709 -ignore_clock_latency -from [get_cells u_cfg_bridge.done_level*] -to [get_cells u_cfg_bridge.u_done_sync.meta*]
# Synchronized level, so there is no hold requirement across the two clocks.
set_false_path -hold -from [get_cells u_cfg_bridge.done_level*] -to [get_cells u_cfg_bridge.u_done_sync.meta*]

# The held command is loaded a cfg_clk period before the request level rises and is taken by the core at least two
# core_clk edges after the level arrives, so 5 ns leaves margin on both sides.
set held_command [get_cells {u_cfg_bridge.held_write* u_cfg_bridge.held_addr* u_cfg_bridge.held_wdata*}]
set core_command [get_cells {u_cfg_bridge.reg_write* u_cfg_bridge.reg_addr* u_cfg_bridge.reg_wdata*}]
set_max_delay 5000 -ignore_clock_latency -from $held_command -to $core_command
# Held data qualified by the synchronized request, so there is no hold requirement.
set_false_path -hold -from $held_command -to $core_command

# Read data are loaded no later than the edge that raises done and are captured a cfg_clk period after done is
# synchronized.
set_max_delay 5000 -ignore_clock_latency -from [get_cells u_cfg_bridge.held_rdata*] -to [get_cells u_cfg_bridge.cfg_rdata*]
# Held data qualified by the synchronized done level, so there is no hold requirement.
set_false_path -hold -from [get_cells u_cfg_bridge.held_rdata*] -to [get_cells u_cfg_bridge.cfg_rdata*]

# SCAN LOCKUP
# The lockup latch exists once the chains are stitched. It hands chain 15 from cfg_clk to core_clk, which only the
# shift mode uses, so the bound only keeps the wire short.
if {[llength [get_cells -quiet scan_lockup_15]]} {
    set_max_delay 709 -ignore_clock_latency -from [get_cells scan_lockup_15] -to [get_clocks core_clk]
    # Shift path between the two clocks; the latch holds the value through the launching clock's high phase.
    set_false_path -hold -from [get_cells scan_lockup_15] -to [get_clocks core_clk]
}
