source flow/setup.tcl
set ::clock_tree_built 1
read_db $build/7_eco.odb
read_flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start_time [clock seconds]

proc report_corners {label} {
    foreach corner {ss ff} {
        puts [format "FLOW %s %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $::stage $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
}

proc is_physical {inst} {
    return [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]
}

proc slvt_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]] && ![is_physical $inst]} { incr count }
    }
    return $count
}

# Clock gates, the lockup latch and every cell that drives a clock net stay as the tree was built.
proc on_clock_tree {inst} {
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_* [$inst getName]] \
        || [string match scan_lockup_* [$inst getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK" || [sta::is_clock [sta::db_to_sta_pin $iterm]]} { return 1 }
    }
    return 0
}

proc signal_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend pins [sta::db_to_sta_pin $iterm] }
    }
    return $pins
}

# A cell's input capacitance loads its drivers, so their pins are checked with it. A register's clock pin loads
# the leaf buffer instead, which moves the clock of every other register on that leaf.
proc neighbour_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} continue
        set clock [expr {[$net getSigType] eq "CLOCK" || [sta::is_clock [sta::db_to_sta_pin $iterm]]}]
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst} continue
            if {$clock ? ![$other isOutputSignal] : [$other isOutputSignal]} {
                lappend pins {*}[signal_pins $owner]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend pins [sta::get_port_pin [get_ports [$bterm getName]]]
            }
        }
    }
    return [lsort -unique $pins]
}

# Pin slacks are the worst over both corners, in ps. The floors keep setup at FF and hold at SS at or above their
# margins, so a test on these is at least as strict as one on setup at SS and hold at FF.
proc pin_slacks {pins min_max} {
    set slacks {}
    foreach pin $pins {
        lappend slacks [expr {[sta::Pin_slack $pin $min_max] * 1e12}]
    }
    return $slacks
}

proc worst_of {slacks} {
    return [tcl::mathfunc::min 1e30 {*}$slacks]
}

# Worst slack of each corner, then the violation counts of slew, capacitance and fanout.
set design_checks {ss_setup ff_hold ff_setup ss_hold slew capacitance fanout}

proc design_state {} {
    return [list [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff] \
        [sta::worst_slack -max -corner ff] [sta::worst_slack -min -corner ss] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

proc design_breaches {} {
    global design_checks design_floor recursion_pins recursion_floor
    set breaches {}
    foreach value [design_state] floor $design_floor name $design_checks {
        if {$name in {slew capacitance fanout} ? $value > $floor : $value < $floor} { lappend breaches $name }
    }
    foreach value [pin_slacks $recursion_pins max] floor $recursion_floor {
        if {$value < $floor} {
            lappend breaches recursion
            break
        }
    }
    return $breaches
}

# Every path through the cell keeps the setup margin, and no slack of the cell, of its neighbours or of the
# design falls below the lesser of its value before and the margin. A refused change is taken back at once.
proc try_master {inst master} {
    global setup_margin hold_margin
    set old_master [[$inst getMaster] getName]
    set pins [signal_pins $inst]
    set near [neighbour_pins $inst]
    set hold_before [pin_slacks $pins min]
    set near_setup_before [pin_slacks $near max]
    set near_hold_before [pin_slacks $near min]

    replace_cell [$inst getName] $master
    set verdict kept
    if {[worst_of [pin_slacks $pins max]] < $setup_margin} {
        set verdict setup
    } else {
        foreach before $hold_before after [pin_slacks $pins min] {
            if {$after < min($before, $hold_margin)} { set verdict hold }
        }
        foreach before $near_setup_before after [pin_slacks $near max] {
            if {$after < min($before, $setup_margin)} { set verdict neighbour }
        }
        foreach before $near_hold_before after [pin_slacks $near min] {
            if {$after < min($before, $hold_margin)} { set verdict neighbour }
        }
    }
    if {$verdict eq "kept"} {
        set breaches [design_breaches]
        if {[llength $breaches]} { set verdict design:[join $breaches ,] }
    }
    if {$verdict ne "kept"} {
        replace_cell [$inst getName] $old_master
    }
    return $verdict
}

# TIMING BEFORE
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners before
puts "FLOW $stage margins: setup $setup_margin ps, hold $hold_margin ps"
set state [design_state]
set design_floor [list [expr {min([lindex $state 0], $setup_margin)}] [expr {min([lindex $state 1], $hold_margin)}] \
    [expr {min([lindex $state 2], $setup_margin)}] [expr {min([lindex $state 3], $hold_margin)}] {*}[lrange $state 4 end]]
puts [format "FLOW %s floors: setup %.1f ps at SS, hold %.1f ps at FF, setup %.1f ps at FF, hold %.1f ps at SS" \
    $stage {*}[lrange $design_floor 0 3]]
set slvt_before [slvt_count]

# NOISE-FLOOR RECURSION
# The recursion keeps the slack it was closed with: every cell in the fan-in of its 28 level registers and keep
# holds its threshold, and no setup slack at their inputs may fall.
set recursion_ends {}
foreach cell [all_registers -cells] {
    if {[regexp {^u_denoise\.u_noise_floor\.(floor_q\[[0-9]+\]|keep)(\$.*)?$} [get_full_name $cell]]} {
        lappend recursion_ends $cell
    }
}
if {[llength $recursion_ends] != 29} {
    error "[llength $recursion_ends] level and keep registers in u_denoise.u_noise_floor, not 29"
}
set recursion_pins [get_pins -of_objects $recursion_ends -filter "direction == input && is_register_clock == 0"]
set recursion_floor [pin_slacks $recursion_pins max]
set recursion_cells [dict create]
foreach cell [get_fanin -to $recursion_pins -flat -only_cells] {
    dict set recursion_cells [sta::sta_to_db_inst $cell] 1
}
puts [format "FLOW %s recursion: %d cells in the fan-in of %d level and keep registers, worst setup slack %.1f ps" \
    $stage [dict size $recursion_cells] [llength $recursion_ends] [worst_of $recursion_floor]]

# THRESHOLD RECOVERY
# Each SLVT cell off the clock tree gets its LVT twin, one at a time and from the most slack down. The twin has
# the same footprint and pins, so the routing stands.
set candidates {}
set held [dict create tree 0 recursion 0 other 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [is_physical $inst]} continue
    set twin [regsub {_SL$} $master _L]
    if {[on_clock_tree $inst]} {
        dict incr held tree
    } elseif {[dict exists $recursion_cells $inst]} {
        dict incr held recursion
    } elseif {[$inst isDoNotTouch] || [[ord::get_db] findMaster $twin] eq "NULL" \
        || [get_property [lindex [get_lib_cells */$twin] 0] dont_use]} {
        dict incr held other
    } else {
        lappend candidates [list [worst_of [pin_slacks [signal_pins $inst] max]] $inst $twin]
    }
}
puts [format "FLOW %s threshold: %d SLVT candidates; held %d on the clock tree, %d in the recursion, %d dont_touch\
    or without an allowed LVT twin" $stage [llength $candidates] {*}[dict values $held]]

set swap_start [clock seconds]
set outcomes [dict create kept 0 setup 0 hold 0 neighbour 0 design 0]
set changes [open $reports/recover_cells.txt w]
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst twin
    set old_master [[$inst getMaster] getName]
    set verdict [try_master $inst $twin]
    dict incr outcomes [lindex [split $verdict :] 0]
    puts $changes [format "%s %s %s %s %.1f" $verdict [$inst getName] $old_master $twin $slack]
}
close $changes
puts [format "FLOW %s threshold: %d swaps kept, %d reverted (setup %d, hold %d, neighbours %d, design %d) in %d s" \
    $stage [dict get $outcomes kept] [expr {[llength $candidates] - [dict get $outcomes kept]}] \
    [dict get $outcomes setup] [dict get $outcomes hold] [dict get $outcomes neighbour] [dict get $outcomes design] \
    [expr {[clock seconds] - $swap_start}]]

# Sizes stay as routed. On the grade, downsizing after the swaps saved about 2.6 uW at TT and 27 uW at SS, and
# rerouting its 5,500 nets took the worst SS setup slack 3.6 ps under its floor.
puts "FLOW $stage downsizing: none, sizes stay as routed"

# TIMING AFTER
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners after
puts [format "FLOW %s recursion after: worst setup slack %.1f ps" $stage [worst_of [pin_slacks $recursion_pins max]]]
set slvt_after [slvt_count]
puts "FLOW $stage: SLVT cells $slvt_before before, $slvt_after after"
set breaches [design_breaches]
if {[llength $breaches]} {
    puts "FLOW $stage: FAIL, below the floors after extraction: $breaches"
    error "design checks below their floors: $breaches"
}
puts "FLOW $stage: every corner at or above its floor, slew, capacitance and fanout violations [lrange [design_state] 4 end]"
# Only masters of equal footprint were swapped, so the wires stand as the ECO stage left them.
puts "FLOW $stage: routing as 7_eco left it"
source flow/route_checks.tcl
source flow/report.tcl
write_stage
puts "FLOW $stage: run time [expr {[clock seconds] - $start_time}] s"
