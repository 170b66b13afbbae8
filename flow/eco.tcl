source flow/setup.tcl
set ::clock_tree_built 1
read_db $build/6_route.odb
read_flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# A margin given on the command line overrides the flow's.
foreach {name variable} {setup FLOW_ECO_SETUP_MARGIN hold FLOW_ECO_HOLD_MARGIN} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set ${name}_margin $::env($variable)
    }
}

proc report_corners {label} {
    foreach corner {ss ff} {
        puts [format "FLOW 7_eco %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
}

# Master, place and connections of every cell but fill, by name.
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|DECAP)} $master]} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set states [$inst getName] [list $master [$inst getLocation] [$inst getOrient] $pins]
    }
    return $states
}

# TIMING BEFORE
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners before
puts "FLOW 7_eco margins: setup $setup_margin ps, hold $hold_margin ps"

# REPAIR
set block [ord::get_db_block]
set before [cell_states]
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
# Only ends under the margin get buffers; by default hold repair also pads ends that just meet it.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
set repaired [cell_states]

set added {}
set changed {}
set removed {}
dict for {name state} $repaired {
    if {![dict exists $before $name]} {
        lappend added $name
    } elseif {[dict get $before $name] ne $state} {
        lappend changed $name
    }
}
dict for {name state} $before {
    if {![dict exists $repaired $name]} { lappend removed $name }
}
set listing [open $reports/eco_cells.txt w]
foreach kind {added changed removed} {
    foreach name [set $kind] {
        puts $listing "$kind $name [lindex [dict get [expr {$kind eq "removed" ? $before : $repaired}] $name] 0]"
    }
}
close $listing

# Nothing to repair: the routed database stands as it is, byte for byte.
if {[llength $added] + [llength $changed] + [llength $removed] == 0} {
    puts "FLOW 7_eco: nothing to repair, 0 cells added, 0 changed, 0 removed; 6_route copied"
    report_corners after
    foreach suffix {odb def} {
        file copy -force $build/6_route.$suffix $build/$stage.$suffix.tmp
        file rename -force $build/$stage.$suffix.tmp $build/$stage.$suffix
    }
    exit
}

# PLACE NEW CELLS
# Cells that repair left alone are locked, so that only new and changed cells move.
set moving [dict create]
foreach name [concat $added $changed] { dict set moving $name 1 }
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $moving [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE TOUCHED NETS
set placed [cell_states]
# A net is touched where it gained or lost a pin, or where one of its cells is new, resized or moved.
set touched {}
foreach name $added {
    foreach {pin net} [lindex [dict get $placed $name] 3] { dict set touched $net 1 }
}
foreach name $removed {
    foreach {pin net} [lindex [dict get $before $name] 3] { dict set touched $net 1 }
}
foreach name $changed {
    set old [dict get $before $name]
    set new [dict get $placed $name]
    set old_pins [lindex $old 3]
    set new_pins [lindex $new 3]
    if {[lrange $old 0 2] ne [lrange $new 0 2]} {
        foreach {pin net} [concat $old_pins $new_pins] { dict set touched $net 1 }
        continue
    }
    foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
        set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
        set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
        if {$old_net ne $new_net} {
            foreach net [list $old_net $new_net] {
                if {$net ne ""} { dict set touched $net 1 }
            }
        }
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
source flow/route_checks.tcl

# TIMING AFTER
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set resized 0
foreach name $changed {
    if {[lindex [dict get $before $name] 0] ne [lindex [dict get $placed $name] 0]} { incr resized }
}
puts [format "FLOW 7_eco: %d cells added, %d changed (%d resized), %d removed; %d nets touched, %d wires destroyed" \
    [llength $added] [llength $changed] $resized [llength $removed] [dict size $touched] $destroyed]
report_corners after
source flow/report.tcl
write_stage
