# SCAN CHAIN TRACE
# Each chain is followed from its scan_in port to its scan_out port in the database as it stands, through the
# buffers and inverters that repair put on the way, and written in the chain report's format. A chain that splits,
# stops or inverts an odd number of times on its wires is an error, since the report cannot describe it.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# The scan pins reached from a net through buffers and inverters: SI of a scan flop, D of a lockup latch, a
# scan_out port. Each comes with the number of inverters on the way.
proc scan_reach {net inversions} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list lockup $inst $inversions]
        } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
            set step [expr {[string match INV* $master] ? 1 : 0}]
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[scan_reach $out [expr {$inversions + $step}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inversions]
        }
    }
    return $found
}

proc write_scan_chains {path chains} {
    set block [ord::get_db_block]
    set report [open $path w]
    set total 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set wire_inversions 0
        set length 0
        while 1 {
            set next [scan_reach $net 0]
            if {[llength $next] != 1} {
                close $report
                error "scan trace: chain $chain at net [$net getName] reaches [llength $next] scan pins"
            }
            lassign [lindex $next 0] kind item inversions
            incr wire_inversions $inversions
            if {$kind eq "port"} {
                if {$item ne "scan_out\[$chain\]"} {
                    close $report
                    error "scan trace: chain $chain ends at $item"
                }
                break
            }
            set root [scan_clock_root [$item findITerm CLK]]
            if {$kind eq "flop"} {
                lassign [$item getLocation] x y
                puts $report [format "%d flop %s %s %.3f %.3f" $chain [$item getName] $root \
                    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
                set net [[$item findITerm QN] getNet]
                incr length
            } else {
                puts $report [format "%d lockup %s %s" $chain [$item getName] $root]
                set net [[$item findITerm Q] getNet]
            }
        }
        if {$wire_inversions % 2} {
            close $report
            error "scan trace: chain $chain inverts $wire_inversions times on its wires"
        }
        puts "FLOW scan trace: chain $chain, $length flops, $wire_inversions inverters on its wires"
        incr total $length
    }
    close $report
    puts "FLOW scan trace: $total flops in $chains chains, written to $path"
}
