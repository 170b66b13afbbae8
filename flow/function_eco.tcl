source flow/setup.tcl
source flow/scan_trace.tcl
set ::clock_tree_built 1
read_db $::env(FLOW_START_ODB)
read_flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set work $build/work
file mkdir $work

proc report_corners {label} {
    foreach corner {ss ff} {
        puts [format "FLOW %s %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $::stage $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
}

# Master, place and status of every cell but fill, by name.
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|DECAP)} $master]} continue
        dict set states [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_names_of {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend names [$net getName] }
    }
    return $names
}

# Cells that are not to move are locked while the new ones are legalized.
proc place_new_cells {names} {
    set moving [dict create]
    foreach name $names { dict set moving $name 1 }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $moving [$inst getName]]} continue
        set status [$inst getPlacementStatus]
        if {$status ni {FIXED COVER FIRM LOCKED}} {
            $inst setPlacementStatus LOCKED
            lappend locked [list $inst $status]
        }
    }
    detailed_placement
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
    check_placement -verbose
}

proc destroy_wires {names} {
    set block [ord::get_db_block]
    set destroyed 0
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

# TIMING BEFORE
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners before
set start_states [cell_states]

# PATCH
# The patch is worked out from the routed netlist, its DEF and the new synthesis; the layout session only applies it.
write_verilog $work/start.v
# The patch is proved on the changed endpoints' cones before it is applied, with the prover that the make include
# names.
set patch_command [list python3 scripts/eco_patch.py --start $work/start.v --start-def $::env(FLOW_START_DEF) \
    --new $::env(FLOW_NETLIST) --lib {*}$::env(FLOW_LIBS) --scan-map $scan_flop_map --chains $scan_chains \
    --tcl $work/patch.tcl --report $reports/patch.txt --netlist $work/patched.v \
    --prove $::env(FLOW_ECO_PROVE) --work $work/proof]
puts [exec {*}$patch_command 2>@1]

# The whole patched netlist against the new synthesis, before anything is placed.
set proof_command [list {*}$::env(FLOW_ECO_PROVE) --golden $::env(FLOW_NETLIST) --candidate $work/patched.v \
    --work $work/proof/whole --clocks core_clk cfg_clk --scan-out scan_out --hold scan_en]
puts "FLOW $stage patched netlist against the new synthesis: [exec {*}$proof_command 2>@1]"

proc eco_cell {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
    lappend ::eco_added $name
}
proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}
proc eco_connect {inst pin net} {
    set block [ord::get_db_block]
    set iterm [[$block findInst $inst] findITerm $pin]
    $iterm connect [$block findNet $net]
    lappend ::eco_touched $net
}
proc eco_reconnect {inst pin net} {
    set block [ord::get_db_block]
    set iterm [[$block findInst $inst] findITerm $pin]
    lappend ::eco_touched [[$iterm getNet] getName] $net
    $iterm disconnect
    $iterm connect [$block findNet $net]
    lappend ::eco_reconnected $inst
}
proc eco_remove {inst} {
    set handle [[ord::get_db_block] findInst $inst]
    lappend ::eco_touched {*}[net_names_of $handle]
    odb::dbInst_destroy $handle
    lappend ::eco_removed $inst
}

set eco_added {}
set eco_touched {}
set eco_reconnected {}
set eco_removed {}
remove_fillers
global_route -start_incremental
source $work/patch.tcl

# Nets that the sweep left without a pin go.
set emptied 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "FLOW $stage patch: [llength $eco_added] cells added, [llength [lsort -unique $eco_reconnected]] start cells\
    reconnected, [llength $eco_removed] removed, $emptied empty nets removed"

# PLACE AND ROUTE THE PATCH
place_new_cells $eco_added
set placed_states [cell_states]
set shifted {}
dict for {name state} $start_states {
    if {[dict exists $placed_states $name] && [lrange [dict get $placed_states $name] 1 2] ne [lrange $state 1 2]} {
        lappend shifted $name
    }
}
puts "FLOW $stage patch placement: [llength $shifted] start cells moved $shifted"
foreach name $eco_added {
    lappend eco_touched {*}[net_names_of [$block findInst $name]]
}
set destroyed [destroy_wires $eco_touched]
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
puts "FLOW $stage route: [llength [lsort -unique $eco_touched]] nets touched, $destroyed wires destroyed"

# TIMING AFTER THE PATCH, AND REPAIR
# Start cells may change only to a cell of the same footprint, in place; repair adds cells for the rest.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners patched
report_checks -path_delay max -corner ss -group_path_count 30 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/patched_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 30 -sort_by_slack -digits 1 > $reports/patched_hold_ff.rpt
set before_repair [cell_states]
global_route -start_incremental
# The new cells take any repair; start cells are untouchable for it. A second setup pass may then swap a start
# cell's threshold voltage, which keeps its footprint and place. Hold repair only adds delay cells.
set untouchable {}
foreach name [dict keys $start_states] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend untouchable $inst
    }
}
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
foreach inst $untouchable {
    $inst setDoNotTouch 0
}
repair_timing -setup -setup_margin $setup_margin -sequence {vt_swap} -skip_cell_moves -skip_placing_again
foreach inst $untouchable {
    $inst setDoNotTouch 1
}
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
foreach inst $untouchable {
    $inst setDoNotTouch 0
}
set repaired [cell_states]
set repair_added {}
set repair_changed {}
dict for {name state} $repaired {
    if {![dict exists $before_repair $name]} {
        lappend repair_added $name
    } elseif {[dict get $before_repair $name] ne $state} {
        lappend repair_changed $name
    }
}
set repair_touched {}
foreach name [concat $repair_added $repair_changed] {
    lappend repair_touched {*}[net_names_of [$block findInst $name]]
}
if {[llength $repair_added] + [llength $repair_changed] > 0} {
    place_new_cells $repair_added
    set destroyed [destroy_wires $repair_touched]
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $reports/route_drc_repair.rpt -verbose 1
} else {
    global_route -end_incremental -allow_congestion
}
puts "FLOW $stage repair: [llength $repair_added] cells added, [llength $repair_changed] changed"

# FILL, SUPPLIES AND CHECKS
filler_placement $fill_cells
global_connect
check_placement -verbose
source flow/route_checks.tcl

# START CELLS AGAINST THE FINAL LAYOUT
set final_states [cell_states]
set moved 0
set resized 0
set kept 0
set listing [open $reports/start_cells.txt w]
dict for {name state} $start_states {
    if {![dict exists $final_states $name]} {
        puts $listing "removed $name [lindex $state 0]"
        continue
    }
    set final [dict get $final_states $name]
    if {[lrange $final 1 2] ne [lrange $state 1 2]} {
        puts $listing "moved $name [lindex $state 0]"
        incr moved
    } elseif {[lindex $final 0] ne [lindex $state 0]} {
        set old_width [[[ord::get_db] findMaster [lindex $state 0]] getWidth]
        set new_width [[[ord::get_db] findMaster [lindex $final 0]] getWidth]
        puts $listing "resized $name [lindex $state 0] [lindex $final 0] [expr {$old_width == $new_width ? "same" : "other"}]_footprint"
        incr resized
    } else {
        incr kept
    }
}
dict for {name state} $final_states {
    if {![dict exists $start_states $name]} {
        puts $listing "added $name [lindex $state 0]"
    }
}
close $listing
puts "FLOW $stage start cells: $kept unchanged, $resized resized, $moved moved"
if {$moved > 0} {
    error "$moved start cells moved (see $reports/start_cells.txt)"
}

# SCAN CHAINS OF THIS DATABASE
write_scan_chains $reports/scan_chains.txt $scan_chains

# TIMING AFTER
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners after
source flow/report.tcl
write_stage
