set status [catch {
    source scripts/check_load.tcl
    set report $::env(CHECK_REPORT)

    # REGISTERS
    set unit u_denoise.u_noise_floor
    set level {}
    set keep {}
    set bits {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        if {![string equal -length [string length $unit.] $unit. $name]} continue
        set local [string range $name [string length $unit.] end]
        if {[regexp {^floor_q\[(\d+)\](\$.*)?$} $local -> bit]} {
            lappend level $cell
            lappend bits $bit
        } elseif {[regexp {^keep(\$.*)?$} $local]} {
            lappend keep $cell
        }
    }
    set bits [lsort -integer -unique $bits]
    if {[llength $level] != 28 || [llength $bits] != 28 || [lindex $bits 0] != 0 || [lindex $bits end] != 27} {
        error "[llength $level] level registers in $unit, not floor_q\[0\] to floor_q\[27\] once each"
    }
    if {[llength $keep] != 1} {
        error "[llength $keep] keep registers in $unit, not 1"
    }

    # STARTS
    # Every start of a path into the ends: register clock pins, ports and anything else the fanin stops at.
    # The fanin also stops at an end's own input when case analysis holds it (scan enable), so such a
    # pin is kept apart and must have no timed path.
    proc starts {label ends} {
        set end_pins [get_pins -of_objects $ends -filter "direction == input && is_register_clock == 0"]
        set end_names {}
        foreach pin $end_pins { lappend end_names [get_full_name $pin] }
        set registers {}
        set others {}
        set held {}
        foreach pin [get_fanin -to $end_pins -startpoints_only -flat] {
            if {[get_property $pin is_register_clock]} {
                lappend registers $pin
            } elseif {[get_full_name $pin] in $end_names} {
                lappend held $pin
            } else {
                lappend others $pin
            }
        }
        if {[llength $held] && [llength [find_timing_paths -path_delay max -to $held -group_path_count 1]]} {
            error "a start pin of $label has timed paths into it"
        }
        puts [format "noise floor %s, starts %s: register clock pins %d, ports and other pins %d, end pins held constant %d" \
            $::corner $label [llength $registers] [llength $others] [llength $held]]
        return [list $registers $others]
    }
    lassign [starts "into the level registers" $level] level_registers level_others
    lassign [starts "into keep" $keep] keep_registers

    set level_clocks [get_pins -of_objects $level -filter "is_register_clock == 1"]
    if {[llength $level_clocks] != 28} {
        error "[llength $level_clocks] clock pins on the 28 level registers"
    }
    set level_clock_names {}
    foreach pin $level_clocks { lappend level_clock_names [get_full_name $pin] }
    set outside $level_others
    foreach pin $level_registers {
        if {[get_full_name $pin] ni $level_clock_names} { lappend outside $pin }
    }
    if {[llength $outside] == 0} {
        error "no start outside the level registers"
    }

    # WORST PATHS
    proc note {path text} {
        set out [open $path a]
        puts $out $text
        close $out
    }
    close [open $report w]

    proc worst {label report args} {
        set slack {}
        foreach end [find_timing_paths -path_delay max {*}$args -group_path_count 1] {
            set value [get_property $end slack]
            if {![string is double -strict $value] || abs($value) > 1e6} {
                error "unparsed slack $value $label"
            }
            if {$slack eq {} || $value < $slack} {
                set slack $value
                set start [get_full_name [get_property $end startpoint]]
                set finish [get_full_name [get_property $end endpoint]]
            }
        }
        if {$slack eq {}} {
            error "no timed path $label"
        }
        puts [format "noise floor %s, %s: worst setup slack %.1f ps, %s to %s" $::corner $label $slack $start $finish]
        note $report "# $label"
        report_checks -path_delay max {*}$args -format full_clock_expanded -fields {slew cap} -digits 1 >> $report
        return $slack
    }
    set slacks [dict create]
    dict set slacks "into the level registers" [worst "into the level registers" $report -to $level]
    dict set slacks "level loop" [worst "level loop" $report -from $level -to $level]
    dict set slacks "into the level registers from other starts" \
        [worst "into the level registers from other starts" $report -from $outside -to $level]
    dict set slacks "into keep" [worst "into keep" $report -to $keep]

    # The loop and the other starts together must account for the worst path into the level registers.
    set parts [expr {min([dict get $slacks "level loop"], [dict get $slacks "into the level registers from other starts"])}]
    if {abs($parts - [dict get $slacks "into the level registers"]) > 0.05} {
        error [format "worst path into the level registers %.1f ps is neither the loop nor another start (%.1f ps)" \
            [dict get $slacks "into the level registers"] $parts]
    }

    # CLOCK ARRIVALS
    set launch_capture [dict create]
    foreach pin [concat $level_clocks [get_pins -of_objects $keep -filter "is_register_clock == 1"] \
        $level_registers $keep_registers] {
        dict set launch_capture [get_full_name $pin] $pin
    }
    foreach {label pins} [list "launch and capture registers" [dict values $launch_capture] "level registers" $level_clocks] {
        set arrivals {}
        foreach pin $pins {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                error "no clock arrival at [get_full_name $pin]"
            }
            lappend arrivals $arrival
        }
        set arrivals [lsort -real $arrivals]
        set line [format "noise floor %s, %s: %d clock pins, late arrival %.1f to %.1f ps, skew %.1f ps" $corner $label \
            [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
        puts $line
        note $report "# $line"
    }
    puts "noise floor $corner: report in $report"

    set failures {}
    dict for {label slack} $slacks {
        if {$slack < 0} {
            lappend failures [format "%s: slack %.1f ps" $label $slack]
        }
    }
    foreach failure $failures {
        puts "FAIL noise floor $corner: $failure"
    }
    if {[llength $failures]} { error "negative slack" }
} message]

if {$status} {
    if {![info exists corner]} { set corner $::env(CHECK_CORNER) }
    if {$message ne "negative slack"} {
        puts "FAIL noise floor $corner: $message"
    }
    puts "noise_floor_path $corner: FAIL ($message)"
    exit 1
}
puts "noise_floor_path $corner: PASS"
exit 0
