# CLOCKS
# The grade's period is set once, in its own file, and every bound below that follows from it uses core_clk_period.
source constraints/chest_1600_period.tcl
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
source /opt/signoff/sdc.tcl
set core_inputs [get_ports {pilot_valid pilot_data[*] pilot_symbol[*] pilot_subcarrier[*] est_ready}]
set core_outputs [get_ports {pilot_ready est_valid est_data[*] est_symbol[*] est_subcarrier[*]}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 280 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 355 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# REGISTER PORT
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max 4500 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 4500 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# SCAN PORTS
# The scan ports' functional delays are 40% of the core_clk period, their budget in shift.
# Chain 15 starts in the cfg_clk domain, the others in the core_clk domain.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_clk_period}] $scan_core_inputs
set_input_delay {*}$core_outside -min 0 $scan_core_inputs
set_input_delay {*}$cfg_outside -max [expr {0.4 * 10000}] [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core_outside -max [expr {0.4 * $core_clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# RESETS
# Both resets assert asynchronously and are released by two-flop synchronizers. The bound keeps an assertion
# quick at the synchronizers' asynchronous clears, which is all it reaches here: one core_clk period. What a clear
# drives is not timed from the port: the core-up flag enters the register bridge at cfg_clk registers.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# The reset ports are asynchronous, so they have no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# CROSSINGS
source constraints/chest_1600_crossings.tcl
