source flow/settings.tcl
set design $::env(DESIGN)
set platform $::env(FLOW_PLATFORM)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set_thread_count $::env(FLOW_THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}

# LAYOUT VIEWS
# The abstract and the netlist need no timing, so they come from a session of their own.
if {$corner eq "layout"} {
    read_db $::env(HANDOFF_ODB)
    write_abstract_lef -bloat_occupied_layers $out/$design.lef.tmp
    file rename -force $out/$design.lef.tmp $out/$design.lef
    # Fill and taps have no logic, so the netlist leaves them out.
    write_verilog -remove_cells [concat $fill_cells $tap_master] $out/$design.v.tmp
    file rename -force $out/$design.v.tmp $out/$design.v
    puts "FLOW handoff layout: $design.lef, $design.v"
    exit
}

# ONE CORNER
# Only this corner's Liberty is loaded: with several, the fast model would take the slow clock-to-output.
set suffix [string toupper $corner]
define_corners $corner
foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
}
# The SRAMs have one (typical) view at every corner, derated by the constraints.
foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
}

read_db $::env(HANDOFF_ODB)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# PARASITICS
# A build whose SPEF comes from sign-off's extractor hands it in, and the model times those same wires.
if {[info exists ::env(HANDOFF_SPEF)]} {
    read_spef $::env(HANDOFF_SPEF)
} else {
    # The kit has one set of extraction rules, so every corner gets the same wires.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/${design}_$corner.spef.tmp
    file rename -force $out/${design}_$corner.spef.tmp $out/${design}_$corner.spef
    read_spef $out/${design}_$corner.spef
}

# CONSTRAINTS
# Port budgets follow the built tree, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# TIMING MODEL
puts [format "FLOW handoff %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
write_timing_model -corner $corner -library_name ${design}_$corner $out/${design}_$corner.lib.tmp
file rename -force $out/${design}_$corner.lib.tmp $out/${design}_$corner.lib
puts "FLOW handoff $corner: ${design}_$corner.lib, ${design}_$corner.spef"
