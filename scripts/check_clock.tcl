set mode $::env(CHECK_MODE)
set status [catch {
    source scripts/check_load.tcl
    set max_insertion $::env(CHECK_CLOCK_MAX_INSERTION)
    set max_skew $::env(CHECK_CLOCK_MAX_SKEW)

    # SINKS
    # Clock pins of core_clk registers and SRAMs; clock gates feed the tree and are no sinks.
    set sinks {}
    set macros 0
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master]} continue
        if {[string match fakeram* $master]} { incr macros }
        lappend sinks $pin
    }
    set expected_macros $::env(CHECK_MACROS)
    if {[llength $sinks] < 1000 || $macros != $expected_macros} {
        error "[llength $sinks] core_clk sinks with $macros SRAMs, expected thousands with $expected_macros"
    }

    # ARRIVALS
    set late {}
    set unread {}
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend unread [get_full_name $pin]
            continue
        }
        lappend late [list $arrival [get_full_name $pin]]
    }
    if {[llength $unread]} {
        error "[llength $unread] sinks without a clock arrival, first [lrange $unread 0 2]"
    }
    set late [lsort -real -index 0 $late]
    lassign [lindex $late end] insertion latest
    lassign [lindex $late 0] earliest_time earliest
    set skew [expr {$insertion - $earliest_time}]
    set registers {}
    foreach entry $late {
        if {![string match *u_macro/clk [lindex $entry 1]]} { lappend registers $entry }
    }
    set register_skew [expr {[lindex $registers end 0] - [lindex $registers 0 0]}]

    puts [format "clock %s %s: %d sinks (%d SRAMs), late insertion %.1f ps at %s" \
        $corner $mode [llength $late] $macros $insertion $latest]
    puts [format "clock %s %s: earliest %.1f ps at %s" $corner $mode $earliest_time $earliest]
    puts [format "clock %s %s: earliest register %.1f ps at %s" $corner $mode {*}[lindex $registers 0]]
    puts [format "clock %s %s: skew %.1f ps over all sinks, %.1f ps over registers alone" \
        $corner $mode $skew $register_skew]

    set failures {}
    if {$insertion > $max_insertion} {
        lappend failures [format "insertion %.1f ps over %s ps" $insertion $max_insertion]
    }
    if {$skew > $max_skew} {
        lappend failures [format "skew %.1f ps over %s ps" $skew $max_skew]
    }
    foreach failure $failures {
        puts "FAIL clock $corner $mode: $failure"
    }
    if {[llength $failures]} { error "limits missed" }
} message]

if {$status} {
    puts "check_clock $corner $mode: FAIL ($message)"
    exit 1
}
puts "check_clock $corner $mode: PASS"
exit 0
