set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first file sets the units (ps, fF), so the SRAMs' views (ns, pF) come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Registers keep their names, values and polarity, so sign-off's register matching and the scan swap see the RTL's flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# CLOCK GATES
if {$::env(SYNTH_CLOCK_GATE) ne ""} {
    set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)
}

# DESIGN
read_rtl -top $::env(DESIGN) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

# REPORTS
set reports $::env(SYNTH_REPORTS)
report_results > $reports/results.rpt
report_cell_usage > $reports/cell_usage.rpt
report_estimate > $reports/estimate.rpt
report_checks -path_count 20 > $reports/checks.rpt
report_memories > $reports/memories.rpt
report_self_check > $reports/self_check.rpt

write_netlist -flat $::env(SYNTH_NETLIST)
