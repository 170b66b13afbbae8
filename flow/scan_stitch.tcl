# SCAN STITCH
# Chains follow the first global placement. Core flops are split into strips by x, one chain a strip, and each strip
# runs up its west half and down its east half, so both ends lie near the south edge. The cfg_clk flops open the
# last chain and hand over to its core flops through a lockup latch.
set block [ord::get_db_block]

proc clock_root {iterm} {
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

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[string map {. _ \\ {} [ _ ] _} [$inst getName]]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Serpentine order of a strip: north along its west half, south along its east half.
proc serpentine {flops} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
    return [concat $west $east]
}

# SCAN FLOPS BY CLOCK
set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set entry [list $inst $x $y]
    switch $root {
        core_clk { lappend core_flops $entry }
        cfg_clk  { lappend cfg_flops $entry }
        default  { error "scan: [$inst getName] has no clock from a port ($root)" }
    }
}
set total [expr {[llength $core_flops] + [llength $cfg_flops]}]
set base [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend sizes [expr {$base + ($chain < $extra ? 1 : 0)}]
}
set cfg_count [llength $cfg_flops]
if {$cfg_count > [lindex $sizes $scan_cfg_chain]} {
    error "scan: $cfg_count cfg_clk flops do not fit one chain of [lindex $sizes $scan_cfg_chain]"
}

# STRIPS
# Strips go west to east; the cfg_clk chain takes the strip nearest its cfg_clk flops.
set cfg_x 0.0
foreach entry $cfg_flops {
    set cfg_x [expr {$cfg_x + [lindex $entry 1]}]
}
set cfg_x [expr {$cfg_count ? $cfg_x / $cfg_count : 0.0}]
set core_sorted [lsort -real -index 1 $core_flops]
set cfg_rank 0
foreach entry $core_sorted {
    if {[lindex $entry 1] < $cfg_x} { incr cfg_rank }
}
set cfg_position [expr {min($scan_chains - 1, $cfg_rank * $scan_chains / max(1, [llength $core_sorted]))}]
set order {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain != $scan_cfg_chain} { lappend order $chain }
}
set order [linsert $order $cfg_position $scan_cfg_chain]

set start 0
set chains [lrepeat $scan_chains {}]
foreach chain $order {
    set count [lindex $sizes $chain]
    if {$chain == $scan_cfg_chain} {
        set count [expr {$count - $cfg_count}]
    }
    set strip [serpentine [lrange $core_sorted $start [expr {$start + $count - 1}]]]
    incr start $count
    if {$chain == $scan_cfg_chain} {
        set strip [concat [serpentine $cfg_flops] $strip]
    }
    # A chain must not end on a synchronizer's first stage.
    set last [lindex $strip end 0]
    if {[string match *meta* [$last getName]]} {
        set strip [concat [lrange $strip 0 end-2] [list [lindex $strip end] [lindex $strip end-1]]]
    }
    lset chains $chain [lmap entry $strip { lindex $entry 0 }]
}

# WIRING
set lockup_master [[ord::get_db] findMaster $scan_lockup]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set report [open $reports/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    set previous [port_net "scan_in\[$chain\]"]
    set previous_root ""
    set previous_inst ""
    foreach inst $flops {
        set root [clock_root [$inst findITerm CLK]]
        if {$previous_root ne "" && $root ne $previous_root} {
            # Lockup latch: it opens on the low phase of the launching clock, so the next domain takes the value a
            # clock later and hold is safe however the two trees are skewed.
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $latch_net
            lassign [$inst getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            puts $report [format "%d lockup %s %s" $chain [$latch getName] $root]
            set previous $latch_net
            incr lockups
        }
        [$inst findITerm SI] connect $previous
        lassign [$inst getLocation] x y
        puts $report [format "%d flop %s %s %.3f %.3f" $chain [$inst getName] $root [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        set previous [output_net $inst QN]
        set previous_root $root
        set previous_inst $inst
    }

    # The port's tie-off becomes a buffer from the chain's last flop.
    set out_net [port_net "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        if {$driver ne ""} { $driver disconnect }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        lassign [$previous_inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}
close $report

# Tie cells left without loads go.
set ties 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
        incr ties
    }
}
puts "FLOW scan stitch: $total flops ($cfg_count on cfg_clk) in $scan_chains chains of [lindex $sizes end] to [lindex $sizes 0], $lockups lockup latches, $ties tie cells removed"
