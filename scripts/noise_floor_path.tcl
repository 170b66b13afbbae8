set status [catch {
    source scripts/check_load.tcl
    set report $::env(CHECK_REPORT)

    # REGISTERS
    set unit u_denoise.u_noise_floor
    set registers {}
    set loop {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        if {![string match $unit.* $name]} continue
        lappend registers $cell
        if {[string match $unit.floor_q* $name]} { lappend loop $cell }
    }
    if {[llength $loop] != 28} {
        error "[llength $loop] level registers in $unit, not 28"
    }

    # WORST PATHS
    proc note {path text} {
        set out [open $path a]
        puts $out $text
        close $out
    }
    close [open $report w]
    set failures {}
    foreach {label from to} [list "within $unit" $registers $registers "level loop" $loop $loop] {
        set ends [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
        if {[llength $ends] != 1} {
            error "no timed path $label"
        }
        set slack [get_property [lindex $ends 0] slack]
        set start [get_full_name [get_property [lindex $ends 0] startpoint]]
        set end [get_full_name [get_property [lindex $ends 0] endpoint]]
        puts [format "noise floor %s, %s: worst setup slack %.1f ps, %s to %s" $corner $label $slack $start $end]
        note $report "# $label"
        report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {slew cap} -digits 1 >> $report
        if {$slack < 0} {
            lappend failures [format "%s: slack %.1f ps" $label $slack]
        }
    }

    # CLOCK ARRIVALS
    foreach {label cells} [list "registers of $unit" $registers "level registers" $loop] {
        set arrivals {}
        foreach cell $cells {
            set pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
            if {[llength $pin] != 1} {
                error "[get_full_name $cell] has [llength $pin] clock pins"
            }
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

    foreach failure $failures {
        puts "FAIL noise floor $corner: $failure"
    }
    if {[llength $failures]} { error "negative slack" }
} message]

if {$status} {
    puts "noise_floor_path $corner: FAIL ($message)"
    exit 1
}
puts "noise_floor_path $corner: PASS"
exit 0
