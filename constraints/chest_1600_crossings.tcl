# REGISTER PORT CROSSINGS
# The bounds of one core_clk period take core_clk_period, which each mode's constraints set before this file.

# The request level enters a two-flop synchronizer, and the bound keeps most of a core_clk period for resolution.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_cells u_cfg_bridge.request_level*] -to [get_cells u_cfg_bridge.u_request_sync.meta*]
# Synchronized level, so there is no hold requirement across the two clocks.
set_false_path -hold -from [get_cells u_cfg_bridge.request_level*] -to [get_cells u_cfg_bridge.u_request_sync.meta*]

# The done level enters the cfg_clk synchronizer under the same bound as the request.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_cells u_cfg_bridge.done_level*] -to [get_cells u_cfg_bridge.u_done_sync.meta*]
# Synchronized level, so there is no hold requirement across the two clocks.
set_false_path -hold -from [get_cells u_cfg_bridge.done_level*] -to [get_cells u_cfg_bridge.u_done_sync.meta*]

# The held command is loaded a cfg_clk period before the request level rises and is taken by the core at least two
# core_clk edges after the level arrives, so 5 ns leaves margin on both sides. The bound follows the cfg_clk period,
# which the grade keeps.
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
# shift mode uses, so the bound, one functional core_clk period, only keeps the wire short.
if {[llength [get_cells -quiet scan_lockup_15]]} {
    set_max_delay $core_clk_period -ignore_clock_latency -from [get_cells scan_lockup_15] -to [get_clocks core_clk]
    # Shift path between the two clocks; the latch holds the value through the launching clock's high phase.
    set_false_path -hold -from [get_cells scan_lockup_15] -to [get_clocks core_clk]
}
