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

# HOLD DELAY OFF SETUP TAILS
# Hold repair pads an endpoint at its D pin, so a short path that shares the tail of a setup-critical path puts its
# delay on that path too. Where the settings ask for it, such a chain of hold buffers is taken out and delay cells go
# in on the hold path's own branch instead, as near its start as setup allows. Each endpoint is kept or undone whole.
# The edited nets have no wires, so the timer estimates them while every other net keeps its extracted parasitics.
if {[info exists eco_hold_off_tail] && $eco_hold_off_tail} {
    set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    set tail_cell_limit 4          ;# delay cells per endpoint
    # Delay cells are timed here before they are legalized and routed, so their load pins keep this much setup slack
    # over the margin. On the grade a delay cell in the crowded port column moved 3.4 um and lost 6 ps once routed.
    set tail_setup_guard 10        ;# ps

    proc path_pins {pin min_max corner} {
        set ends [find_timing_paths -path_delay $min_max -corner $corner -to $pin]
        if {[llength $ends] == 0} { return {} }
        set pins {}
        foreach point [[lindex $ends 0] points] { lappend pins [$point pin] }
        return $pins
    }

    proc end_slack {pin min_max corner} {
        set ends [find_timing_paths -path_delay $min_max -corner $corner -to $pin]
        if {[llength $ends] == 0} { return 1e30 }
        return [expr {[[lindex $ends 0] slack] * 1e12}]
    }

    proc setup_at {pin} {
        return [expr {[sta::Pin_slack $pin max] * 1e12}]
    }

    # Worst slack over both corners of every endpoint under the floor, in ps.
    proc slacks_below {min_max floor} {
        set slacks [dict create]
        foreach end [find_timing_paths -path_delay $min_max -slack_max $floor -group_path_count 100000 \
            -endpoint_path_count 1] {
            set name [get_full_name [$end pin]]
            set slack [expr {[$end slack] * 1e12}]
            if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} { dict set slacks $name $slack }
        }
        return $slacks
    }

    # Endpoints now under the floor that were above it, or that lost slack under it.
    proc slack_losses {before min_max floor} {
        set losses {}
        dict for {name slack} [slacks_below $min_max $floor] {
            set old [expr {[dict exists $before $name] ? [dict get $before $name] : $floor}]
            if {$slack < min($old, $floor)} { lappend losses $name }
        }
        return $losses
    }

    # Hold buffers that drive the endpoint one after another, each with a single load.
    proc tail_chain {pins} {
        set chain {}
        for {set index [expr {[llength $pins] - 2}]} {$index >= 1} {incr index -2} {
            set output [sta::sta_to_db_pin [lindex $pins $index]]
            if {$output eq "NULL"} break
            set inst [$output getInst]
            set net [$output getNet]
            if {![regexp {^hold[0-9]+$} [$inst getName]] || ![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} break
            if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} break
            if {[get_full_name [lindex $pins [expr {$index - 1}]]] ne "[$inst getName]/A"} break
            lappend chain [$inst getName]
        }
        return $chain
    }

    report_corners "tail before"
    set tail_ends {}
    foreach end [find_timing_paths -path_delay max -corner ss -slack_max $setup_margin -group_path_count 100000 \
        -endpoint_path_count 1] {
        lappend tail_ends [get_full_name [$end pin]]
    }
    set tail_kept 0
    set tail_treated 0
    set tail_removed 0
    set tail_inserted 0
    foreach end_name $tail_ends {
        set end_pin [get_pins $end_name]
        set chain [tail_chain [path_pins $end_pin max ss]]
        if {[llength $chain] == 0} continue
        incr tail_treated
        set setup_before [end_slack $end_pin max ss]
        set hold_before [end_slack $end_pin min ff]
        set setup_floor [slacks_below max $setup_margin]
        set hold_floor [slacks_below min $hold_margin]
        set chain_masters {}
        foreach name $chain { lappend chain_masters "$name [[[$block findInst $name] getMaster] getName]" }

        odb::dbDatabase_beginEco $block
        # A name list that is empty or matches nothing would take out every buffer, the clock tree's too.
        remove_buffers $chain
        foreach name $chain {
            if {[$block findInst $name] ne "NULL"} { error "hold buffer $name is still in place" }
        }

        # Delay cells go in at the first load pin off the setup path that keeps the setup margin and guard, until
        # the endpoint's FF hold slack reaches the hold margin.
        set pin_floor [expr {$setup_margin + $tail_setup_guard}]
        set inserted {}
        set refused {}
        while {[end_slack $end_pin min ff] < $hold_margin && [llength $inserted] < $tail_cell_limit} {
            set setup_pins {}
            foreach pin [path_pins $end_pin max ss] { lappend setup_pins [get_full_name $pin] }
            set placed 0
            foreach pin [lrange [path_pins $end_pin min ff] 0 end-1] {
                set name [get_full_name $pin]
                if {[get_property $pin direction] ne "input" || [sta::Pin_is_top_level_port $pin]} continue
                if {$name in $setup_pins || $name in $refused} continue
                if {[setup_at $pin] < $pin_floor} {
                    lappend refused $name
                    continue
                }
                set cell [get_full_name [insert_buffer -load_pins $pin -buffer_cell [lindex $delay_cells 0] \
                    -buffer_name hold_tail -net_name hold_tail]]
                if {[setup_at $pin] < $pin_floor} {
                    remove_buffers [list $cell]
                    lappend refused $name
                    continue
                }
                set master [lindex $delay_cells 0]
                foreach larger [lrange $delay_cells 1 end] {
                    if {[end_slack $end_pin min ff] >= $hold_margin} break
                    replace_cell $cell $larger
                    if {[setup_at $pin] < $pin_floor} {
                        replace_cell $cell $master
                        break
                    }
                    set master $larger
                }
                lappend inserted "$cell $master $name"
                set placed 1
                break
            }
            if {!$placed} break
        }

        # The endpoint gains setup slack, and no endpoint falls under the lesser of its slack before and the margin.
        set setup_after [end_slack $end_pin max ss]
        set hold_after [end_slack $end_pin min ff]
        set verdict kept
        if {$setup_after <= $setup_before} {
            set verdict "undone, setup"
        } elseif {[llength [set losses [slack_losses $setup_floor max $setup_margin]]]} {
            set verdict "undone, setup at [llength $losses] endpoints"
        } elseif {[llength [set losses [slack_losses $hold_floor min $hold_margin]]]} {
            set verdict "undone, hold at [llength $losses] endpoints"
        }
        if {$verdict eq "kept"} {
            odb::dbDatabase_endEco $block
            incr tail_kept
            incr tail_removed [llength $chain]
            incr tail_inserted [llength $inserted]
        } else {
            odb::dbDatabase_undoEco $block
        }
        puts [format "FLOW 7_eco tail %s: %s; setup %.1f -> %.1f ps at SS, hold %.1f -> %.1f ps at FF" \
            $end_name $verdict $setup_before $setup_after $hold_before $hold_after]
        puts "FLOW 7_eco tail removed: [join $chain_masters {, }]"
        puts "FLOW 7_eco tail inserted: [join $inserted {, }]"
    }
    puts [format "FLOW 7_eco tail: %d endpoints under the setup margin, %d with hold buffers on their tail, %d kept;\
        %d buffers removed, %d delay cells inserted" [llength $tail_ends] $tail_treated $tail_kept $tail_removed \
        $tail_inserted]
    report_corners "tail after"
}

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
