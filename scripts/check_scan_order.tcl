set platform $::env(CHECK_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(CHECK_DEF)
source flow/scan_trace.tcl

# CHAINS OF THE NETLIST
# A chain that splits, stops or inverts fails here already.
set traced $::env(CHECK_SCAN_TRACE)
if {[catch {write_scan_chains $traced $::env(CHECK_SCAN_CHAINS)} message]} {
    puts "check_scan_order: FAIL $message"
    exit 1
}

# Each chain as a list of kind, name and clock root; flop lines carry a location, which is not compared.
proc read_chains {path} {
    set chains [dict create]
    set handle [open $path]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        if {![regexp {^(\d+) flop (\S+) (\S+) -?[0-9.]+ -?[0-9.]+$} $line -> chain name root]} {
            if {![regexp {^(\d+) lockup (\S+) (\S+)$} $line -> chain name root]} {
                close $handle
                puts "check_scan_order: FAIL $path:$number: unparsed line: $line"
                exit 1
            }
            dict lappend chains $chain [list lockup $name $root]
            continue
        }
        dict lappend chains $chain [list flop $name $root]
    }
    close $handle
    return $chains
}

# COMPARISON
set report [read_chains $::env(CHECK_CHAIN_REPORT)]
set netlist [read_chains $traced]
set count $::env(CHECK_SCAN_CHAINS)
foreach chain [dict keys $report] {
    if {$chain >= $count} {
        puts "check_scan_order: FAIL the report holds chain $chain of $count"
        exit 1
    }
}
for {set chain 0} {$chain < $count} {incr chain} {
    set expected [expr {[dict exists $report $chain] ? [dict get $report $chain] : {}}]
    set found [dict get $netlist $chain]
    set length [expr {max([llength $expected], [llength $found])}]
    for {set index 0} {$index < $length} {incr index} {
        set want [lindex $expected $index]
        set have [lindex $found $index]
        # Placement's stitch gives a lockup latch the root of the flop after it, the trace the latch's own root.
        if {[lindex $want 0] eq "lockup" && [lrange $want 0 1] eq [lrange $have 0 1] \
            && [lindex $want 2] eq [lindex $found [expr {$index + 1}] 2]} {
            set want $have
        }
        if {$want ne $have} {
            puts "check_scan_order: FAIL chain $chain entry [expr {$index + 1}]:\
                report [expr {$want eq "" ? "ends" : "has [join $want]"}],\
                netlist [expr {$have eq "" ? "ends" : "has [join $have]"}]"
            exit 1
        }
    }
}
puts "check_scan_order: [dict size $netlist] chains of $::env(CHECK_DEF) match $::env(CHECK_CHAIN_REPORT)"
puts "check_scan_order: PASS"
