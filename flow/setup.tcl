source flow/settings.tcl
# Placement reads the crossing bounds again once the lockup latch exists.
set flow_crossings constraints/chest_crossings.tcl
# A grade's settings come after the release's and change only what they name; make passes their file for the grade's
# build alone.
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
    source $::env(FLOW_GRADE_SETTINGS)
}
set build $::env(FLOW_BUILD)
set stage $::env(FLOW_STAGE)
set platform $::env(FLOW_PLATFORM)
set reports $build/reports/$stage
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}

# CORNERS
# The SRAMs have one (typical) view, which the constraints derate by 10%.
define_corners ss ff
foreach corner {ss ff} {
    set suffix [string toupper $corner]
    foreach vt {LVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
}

proc load_design {} {
    global build stage
    set previous [dict get {3_place 2_floorplan 4_cts 3_place 5_grt 4_cts 6_route 5_grt} $stage]
    read_db $build/$previous.odb
    read_flow_sdc
}

# Sign-off's modes hold scan_en by case analysis; the flow leaves it free and untimed, so that it gets a buffer tree
# and the clock gates stay timed on their enables.
proc read_flow_sdc {} {
    read_sdc $::env(FLOW_SDC)
    unset_case_analysis [get_ports scan_en]
    if {[info exists ::hold_port_flow_gap] && [info exists ::clock_tree_built] && $::clock_tree_built} {
        lower_input_min_delays [expr {$::hold_port_flow_gap - $::hold_flow_gap}]
    }
}

# Where the settings give port inputs a hold allowance of their own, each input's minimum delay is lowered by the
# difference, so that hold repair pads port-input endpoints to their allowance and every other endpoint to the
# common one. The delays are read back from the timer, which keeps each port's clock and reference pin.
proc lower_input_min_delays {extra} {
    set path $::build/flow_input_delays.sdc
    write_sdc -no_timestamp $path
    set handle [open $path]
    set lowered 0
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^set_input_delay (-?[0-9.]+) (.* -min .*)$} $line -> delay rest]} {
            eval [list set_input_delay [expr {$delay - $extra}]] $rest
            incr lowered
        }
    }
    close $handle
    file delete $path
    puts [format "FLOW port hold allowance: %d input minimum delays lowered by %.1f ps" $lowered $extra]
}

# WIRES
source $platform/setRC.tcl
# The kit gives the mesh layers no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_wire_rc -clock -layer M5

# DONT USE
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* ICGx*DC*}
# The delay cells fall under the small-cell bar above, and hold repair needs them.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc write_stage {} {
    global build stage
    write_db $build/$stage.odb.tmp
    write_def $build/$stage.def
    file rename -force $build/$stage.odb.tmp $build/$stage.odb
}
