# HOLD
# Port inputs keep the larger allowance that release 1.3 measured: the flow's reference clock arrives later than
# sign-off's at FF and the input nets extract heavier. Internal endpoints keep release 1.0's 2.5 ps.
set hold_port_flow_gap 8.0     ;# ps

# SCAN
# The tree stage orders the core_clk flops again along the built tree, before hold repair, which took the scan hold
# buffers of the grade from 8,455 to 718.
set scan_restitch 1

# HOLD DELAY OFF SETUP TAILS
# The ECO stage moves hold delay that sits on a setup-critical tail onto the hold path's own branch.
set eco_hold_off_tail 1

# LAST STAGE
# The flow ends with the leakage recovery on the repaired database, and make takes its views there.
set flow_final 8_recover
