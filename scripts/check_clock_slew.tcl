set label "$::env(CHECK_CORNER) $::env(CHECK_MODE)"

set status [catch {
    source scripts/check_load.tcl
    set max_slew $::env(CHECK_CLOCK_MAX_SLEW)

    # EXPECTED SINKS
    set register_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        dict set register_pins [get_full_name $pin] 1
    }
    set latch_pins {}
    foreach pin [all_registers -level_sensitive -clock_pins] {
        dict set latch_pins [get_full_name $pin] 1
    }
    set macro_count [llength [get_cells -quiet -filter "ref_name=~fakeram*"]]
    set gate_count [llength [get_cells -quiet -filter "ref_name=~ICG*"]]

    # CLOCK NETWORK
    # The walk starts at the clock ports and passes through buffers, inverters and clock gates, so the nets behind
    # every gate are reached. Inverters are counted with the buffers.
    set block [ord::get_db_block]
    set kinds {port buffer gate register latch macro other}
    foreach kind $kinds {
        set pins($kind) {}
    }
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [get_full_name $source]
            set terminal [$block findBTerm $port]
            if {$terminal eq "NULL" || [$terminal getNet] eq "NULL"} {
                error "clock [get_name $clock] source $port is no connected port"
            }
            lappend pins(port) $source
            lappend queue [get_nets [[$terminal getNet] getName]]
        }
    }
    set walked {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set net_name [get_full_name $net]
        if {[dict exists $walked $net_name]} continue
        dict set walked $net_name 1
        foreach pin [get_pins -quiet -of_objects $net] {
            set name [get_full_name $pin]
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set library_cell [get_lib_cells -of_objects $cell]
            set through 0
            if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
                set kind buffer
                set through 1
            } elseif {[string match ICG* $master]} {
                set kind gate
                set through 1
            } elseif {[string match fakeram* $master]} {
                set kind macro
            } elseif {[dict exists $latch_pins $name]} {
                set kind latch
            } elseif {[dict exists $register_pins $name]} {
                set kind register
            } else {
                set kind other
            }
            lappend pins($kind) $pin
            if {$through && [get_property $pin direction] eq "input"} {
                foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                    lappend queue [get_nets -of_objects $output]
                }
            }
        }
    }

    # COMPLETENESS
    # The walk must agree with the timer's own clock nets and register clock pins, so that no branch is missed.
    set timer_nets {}
    foreach net [sta::find_all_clk_nets] {
        dict set timer_nets [$net getName] 1
    }
    set missed_nets [llength [lmap name [dict keys $timer_nets] {
        if {[dict exists $walked $name]} continue
        set name
    }]]
    if {$missed_nets || [dict size $timer_nets] != [dict size $walked]} {
        error "walk reached [dict size $walked] clock nets, the timer has [dict size $timer_nets] ($missed_nets not walked)"
    }
    if {[llength $pins(other)]} {
        error "[llength $pins(other)] clock-network pins of no known kind, first [get_full_name [lindex $pins(other) 0]]"
    }
    # The timer counts the SRAMs among the edge-triggered registers.
    set reached [expr {[llength $pins(register)] + [llength $pins(macro)]}]
    if {[llength $pins(register)] < 1000 || $reached != [dict size $register_pins]} {
        error "$reached register and SRAM clock pins reached of [dict size $register_pins]"
    }
    if {[llength $pins(latch)] != [dict size $latch_pins]} {
        error "[llength $pins(latch)] latch clock pins reached of [dict size $latch_pins]"
    }
    if {[llength [get_cells -quiet scan_lockup_15]] && ![dict exists $latch_pins scan_lockup_15/CLK]} {
        error "lockup latch clock pin scan_lockup_15/CLK not on the clock network"
    }
    if {$macro_count == 0 || [llength $pins(macro)] != $macro_count} {
        error "[llength $pins(macro)] SRAM clock pins reached of $macro_count SRAMs"
    }
    if {[llength $pins(gate)] != 2 * $gate_count} {
        error "[llength $pins(gate)] clock gate pins reached, expected 2 on each of $gate_count gates"
    }
    if {[llength $pins(buffer)] == 0} {
        error "no clock buffer pins reached"
    }

    # SLEWS
    # The clock ports have a driving cell, so a zero slew means the timer gave the pin none.
    set slews {}
    set unread {}
    foreach kind $kinds {
        set kind_worst($kind) {0 -}
        foreach pin $pins($kind) {
            set name [get_full_name $pin]
            set rise [get_property $pin slew_max_rise]
            set fall [get_property $pin slew_max_fall]
            if {![string is double -strict $rise] || ![string is double -strict $fall]
                || $rise <= 0 || $fall <= 0 || max($rise, $fall) > 1e6} {
                lappend unread $name
                continue
            }
            set slew [expr {max($rise, $fall)}]
            lappend slews [list $slew $name]
            if {$slew > [lindex $kind_worst($kind) 0]} {
                set kind_worst($kind) [list $slew $name]
            }
        }
    }
    if {[llength $unread]} {
        error "[llength $unread] clock-network pins without a slew, first [lrange $unread 0 2]"
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    lassign [lindex $slews 0] worst_slew worst_pin

    puts [format "clock_slew %s: %d pins (%d port pins, %d buffer pins, %d gate pins, %d register pins, %d latch pins,\
        %d SRAM pins) on %d nets, worst %.1f ps at %s, limit %s ps" $label [llength $slews] [llength $pins(port)] \
        [llength $pins(buffer)] [llength $pins(gate)] [llength $pins(register)] [llength $pins(latch)] \
        [llength $pins(macro)] [dict size $walked] $worst_slew $worst_pin $max_slew]
    foreach kind {port buffer gate register latch macro} title {port buffer gate register latch SRAM} {
        if {![llength $pins($kind)]} continue
        puts [format "clock_slew %s: worst %s pin %.1f ps at %s" $label $title {*}$kind_worst($kind)]
    }

    # LIMIT
    set over {}
    foreach entry $slews {
        if {[lindex $entry 0] <= $max_slew} break
        lappend over $entry
    }
    foreach entry [lrange $over 0 9] {
        puts [format "FAIL clock_slew %s: %.1f ps at %s" $label {*}$entry]
    }
    if {[llength $over]} {
        error "[llength $over] pins over $max_slew ps"
    }
} message]

if {$status} {
    puts "check_clock_slew $label: FAIL ($message)"
    exit 1
}
puts "check_clock_slew $label: PASS"
exit 0
