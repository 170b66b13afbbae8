# CLOCK
# The period stays in the constraints folder, where synthesis can read it too.
source constraints/chest_1600_period.tcl

# CONSTRAINTS
# The grade's own constraint files for both modes; release 1.0's stay as they are. Make reads these names too.
set sdc_func constraints/chest_1600_func.sdc
set sdc_shift constraints/chest_1600_shift.sdc
set flow_crossings constraints/chest_1600_crossings.tcl

# UTILIZATION AND DENSITY
# Synthesis at 625 ps gave release 1.1's cell area (10,775 um2, 62.6% of the frozen core at the floorplan with the
# scan twins), because setup is won by sizing and threshold swaps, which add little or no area. The grade's layout
# grew 4.0 points from there to 66.6% routed: 2.0 points of hold buffers (12,697 cells, with the hold allowance
# below), 1.4 of tree, repair and port buffers and 0.6 of sizing. The stop stays at 65%, which leaves 8% more cell
# area than the grade's netlist and carries about 69% routed at that growth.
set max_utilization 0.65
# Bins fill to 68% at placement and reach about 74% once the tree, repair and hold buffers are in (8.7% more cell
# area from placement to routing); the grade's layout routed at that without a violation.
set place_density 0.68

# THRESHOLD VOLTAGE AND SIZING
# Synthesis maps to LVT and SLVT as in release 1.0, and every repair may swap to SLVT. The grade ends near 12% SLVT
# against the 35% cap, so neither list changes.

# HOLD
# On the first grade layout the flow read up to 7.7 ps more FF hold slack than sign-off on sign-off's worst 100
# endpoints, against 2.5 ps on release 1.0. Both outliers are port inputs (scan_in[7], pilot_symbol[5]): the
# flow's reference clock arrives 3 to 5 ps later than sign-off's at FF, and the input nets extract 0.8 fF heavier.
# Every internal endpoint stayed within release 1.0's 2.5 ps, so port inputs alone get the larger allowance.
set hold_port_flow_gap 8.0     ;# ps
set hold_margin [expr {$hold_signoff_margin + $hold_flow_gap}]

# CLOCK TREE
# On the first grade layout the trunk nets of the core root and of the denoiser's gate ran up to 90 um between
# tree buffers, and 17 buffer inputs reached 61 to 65 ps of slew at SS against the 60 ps limit (registers 34 ps).
set clock_buffer_distance 75   ;# um between two cells of the tree

# SCAN
# Placement orders the chains before the tree exists, and on the first grade layout 8,475 of the 12,697 hold buffers
# led to scan inputs alone. The tree stage orders the core_clk flops again along the built tree, before hold repair.
set scan_restitch 1

# HOLD DELAY OFF SETUP TAILS
# On the grade's layout the worst setup path ended in three hold buffers (76 ps at SS) that hold repair had put on
# the register's D pin for a short port path through the same adder. The ECO stage moves such delay onto the hold
# path's own branch.
set eco_hold_off_tail 1

# LAST STAGE
# The grade's flow ends with the leakage recovery on the repaired database, and make takes its views there.
set flow_final 8_recover
