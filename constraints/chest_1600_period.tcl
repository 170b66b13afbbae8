# CORE CLOCK
# Set once for the grade: both modes' constraints, the grade's settings and make read it from here.
set core_clk_period 625        ;# ps, 1.6 GHz
