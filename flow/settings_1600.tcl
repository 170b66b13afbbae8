# CLOCK
# The period stays in the constraints folder, where synthesis can read it too.
source constraints/chest_1600_period.tcl

# CONSTRAINTS
# The grade's own constraint files for both modes; release 1.0's stay as they are. Make reads these names too.
set sdc_func constraints/chest_1600_func.sdc
set sdc_shift constraints/chest_1600_shift.sdc
set flow_crossings constraints/chest_1600_crossings.tcl
