# SCAN RESTITCH
# Placement orders the chains before the tree exists, so many shift paths cross into a branch whose clock comes
# later, and hold repair pads them. Once the tree is built the core_clk flops are ordered again: strips of whole
# leaf groups, and in each chain every next flop chosen by its shift path's estimated hold slack at FF. Chain
# lengths and ends stay, and so do chain 15's cfg_clk segment and lockup latch.
source flow/scan_trace.tcl
set block [ord::get_db_block]
set restitch_start [clock milliseconds]
set restitch_units [expr {double([$block getDbUnitsPerMicron])}]

# SI hold of SDFHx1 at FF is 1 to 8 ps in the library at the slews of short scan wires, and 6 ps on the median shift
# path of the grade's tree stage; the estimate takes 7 ps. Clock-to-QN comes from the timer for each flop, since
# its own loads set it.
set restitch_si_hold 7.0        ;# ps
set restitch_uncertainty 8.0    ;# ps, the constraints' hold uncertainty
# Groups of the chain's serpentine open to the next choice once the current leaf group is used up.
set restitch_window 4
# Where no flop meets the target, slacks this close to the best count as equal and the nearest of them is taken.
set restitch_slack_band 2.0     ;# ps

proc box_center {box} {
    global restitch_units
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $restitch_units}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $restitch_units}]]
}

proc inst_center {inst} {
    return [box_center [$inst getBBox]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc point_of_net {net} {
    set driver [net_driver $net]
    if {$driver ne ""} { return [inst_center [$driver getInst]] }
    foreach bterm [$net getBTerms] {
        return [box_center [$bterm getBBox]]
    }
    error "scan restitch: net [$net getName] has no driver"
}

# FF arrivals from the timer
proc ff_arrival {name} {
    sta::with_output_to_variable text { report_arrival -scene ff -digits 3 [sta::find_pin $name] }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "scan restitch: no rising FF arrival at $name"
    }
    return [list $early $late]
}

proc ff_output_early {name} {
    sta::with_output_to_variable text { report_arrival -scene ff -digits 3 [sta::find_pin $name] }
    if {![regexp {\^\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):} $text -> rise fall]} {
        error "scan restitch: no FF arrival at $name"
    }
    return [expr {min($rise, $fall)}]
}

# Tree cells from leaf to root
proc tree_path {inst} {
    global tree_paths
    if {[dict exists $tree_paths $inst]} { return [dict get $tree_paths $inst] }
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set path [list $inst]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [set driver [net_driver [$input getNet]]] ne ""} {
        lappend path {*}[tree_path [$driver getInst]]
    }
    dict set tree_paths $inst $path
    return $path
}

proc tree_credit {inst} {
    global tree_credits
    if {![dict exists $tree_credits $inst]} {
        set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
        lassign [ff_arrival "[$inst getName]/$output"] early late
        dict set tree_credits $inst [expr {$late - $early}]
    }
    return [dict get $tree_credits $inst]
}

# Pessimism credit at the deepest common tree cell
proc common_credit {leaf_a leaf_b} {
    global common_credits
    set key "$leaf_a $leaf_b"
    if {![dict exists $common_credits $key]} {
        set credit 0.0
        set ancestors [tree_path $leaf_a]
        foreach inst [tree_path $leaf_b] {
            if {$inst in $ancestors} {
                set credit [tree_credit $inst]
                break
            }
        }
        dict set common_credits $key $credit
    }
    return [dict get $common_credits $key]
}

proc shift_slack {from to} {
    global flop_early flop_late flop_cq flop_leaf restitch_si_hold restitch_uncertainty
    set credit [common_credit [dict get $flop_leaf $from] [dict get $flop_leaf $to]]
    return [expr {[dict get $flop_early $from] + [dict get $flop_cq $from] - [dict get $flop_late $to] \
        - $restitch_si_hold - $restitch_uncertainty + $credit}]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Estimated shift-path figures
proc order_figures {orders} {
    global flop_leaf leaf_parent flop_point hold_margin
    set below 0
    set worst ""
    set transitions [dict create leaf 0 parent 0 other 0]
    set wire 0.0
    foreach order $orders {
        foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
            set slack [shift_slack $from $to]
            if {$slack < $hold_margin} { incr below }
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            set leaf_from [dict get $flop_leaf $from]
            set leaf_to [dict get $flop_leaf $to]
            if {$leaf_from eq $leaf_to} {
                dict incr transitions leaf
            } elseif {[dict get $leaf_parent $leaf_from] eq [dict get $leaf_parent $leaf_to]} {
                dict incr transitions parent
            } else {
                dict incr transitions other
            }
            set wire [expr {$wire + [distance [dict get $flop_point $from] [dict get $flop_point $to]]}]
        }
    }
    return [list $below $worst $transitions $wire]
}

proc end_wire {chains} {
    global chain_head_point chain_tail_point flop_point
    set wire 0.0
    foreach chain [dict keys $chains] {
        set order [dict get $chains $chain]
        set first [dict get $flop_point [lindex $order 0]]
        set last [dict get $flop_point [lindex $order end]]
        set wire [expr {$wire + [distance [dict get $chain_head_point $chain] $first] \
            + [distance $last [dict get $chain_tail_point $chain]]}]
    }
    return $wire
}

# Timer hold slack at SI pins
proc timer_figures {flops} {
    global hold_margin
    set below 0
    set worst ""
    foreach inst $flops {
        set slack [get_property [sta::find_pin "[$inst getName]/SI"] slack_min]
        if {$slack < $hold_margin} { incr below }
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [list $below $worst]
}

# Buffers behind a scan net
proc upstream_buffers {net} {
    set found {}
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} break
        lappend found $inst
        set net [[$inst findITerm A] getNet]
    }
    return $found
}

# Serpentine over a chain's leaf groups, then the next flop at each step: the nearest on the same leaf, else from
# the next groups of the serpentine, first under the same parent with slack at the target, then the nearest with
# slack at the target, then the best slack.
proc chain_order {chain flops} {
    global flop_leaf leaf_parent flop_point chain_head_point chain_tail_point hold_margin restitch_window \
        restitch_slack_band
    set groups [dict create]
    foreach inst $flops {
        dict lappend groups [dict get $flop_leaf $inst] $inst
    }
    set centroids {}
    dict for {leaf members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [dict get $flop_point $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lappend centroids [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] \
            [llength $members]]
    }
    set west {}
    set east {}
    set count 0
    foreach entry [lsort -real -index 1 $centroids] {
        if {$count < [llength $flops] / 2} { lappend west $entry } else { lappend east $entry }
        incr count [lindex $entry 3]
    }

    # Up the half nearer the head, down the other, whichever leaves the shorter wires to head and tail.
    set head [dict get $chain_head_point $chain]
    set tail [dict get $chain_tail_point $chain]
    set best ""
    foreach {first second} [list $west $east $east $west] {
        set ranked [concat [lsort -real -index 2 $first] [lsort -real -decreasing -index 2 $second]]
        set cost [expr {[distance $head [lrange [lindex $ranked 0] 1 2]] \
            + [distance [lrange [lindex $ranked end] 1 2] $tail]}]
        if {$best eq "" || $cost < $best} {
            set best $cost
            set pending [lmap entry $ranked { lindex $entry 0 }]
        }
    }

    # A group passed over by as many groups as the window holds is taken next, so that none is left behind.
    set order {}
    set previous ""
    set point $head
    set passed 0
    while {[llength $pending]} {
        if {$previous ne "" && [llength [dict get $groups [dict get $flop_leaf $previous]]]} {
            set candidates [dict get $groups [dict get $flop_leaf $previous]]
            set across 0
        } elseif {$passed >= $restitch_window} {
            set candidates [dict get $groups [lindex $pending 0]]
            set across 0
        } else {
            set candidates {}
            foreach leaf [lrange $pending 0 [expr {$restitch_window - 1}]] {
                lappend candidates {*}[dict get $groups $leaf]
            }
            set across [expr {$previous ne ""}]
        }
        if {$across} {
            set previous_parent [dict get $leaf_parent [dict get $flop_leaf $previous]]
        }
        set nearest ""
        set parent_nearest ""
        set target_nearest ""
        set slacks {}
        foreach inst $candidates {
            set gap [distance $point [dict get $flop_point $inst]]
            if {$nearest eq "" || $gap < $nearest_gap} {
                set nearest $inst
                set nearest_gap $gap
            }
            if {!$across} continue
            set slack [shift_slack $previous $inst]
            if {$slack >= $hold_margin} {
                if {[dict get $leaf_parent [dict get $flop_leaf $inst]] eq $previous_parent \
                    && ($parent_nearest eq "" || $gap < $parent_gap)} {
                    set parent_nearest $inst
                    set parent_gap $gap
                }
                if {$target_nearest eq "" || $gap < $target_gap} {
                    set target_nearest $inst
                    set target_gap $gap
                }
            }
            lappend slacks [list $inst $slack $gap]
        }
        if {$across && $parent_nearest eq "" && $target_nearest eq ""} {
            set best_value [lindex [lsort -real -decreasing -index 1 $slacks] 0 1]
            foreach entry [lsort -real -index 2 $slacks] {
                if {[lindex $entry 1] >= $best_value - $restitch_slack_band} {
                    set best_slack [lindex $entry 0]
                    break
                }
            }
        }
        if {!$across} {
            set next $nearest
        } elseif {$parent_nearest ne ""} {
            set next $parent_nearest
        } elseif {$target_nearest ne ""} {
            set next $target_nearest
        } else {
            set next $best_slack
        }

        set leaf [dict get $flop_leaf $next]
        if {$previous eq "" || $leaf ne [dict get $flop_leaf $previous]} {
            set passed [expr {$leaf eq [lindex $pending 0] ? 0 : $passed + 1}]
        }
        set members [dict get $groups $leaf]
        set members [lreplace $members [lsearch -exact $members $next] [lsearch -exact $members $next]]
        dict set groups $leaf $members
        if {![llength $members]} {
            set pending [lsearch -all -inline -not -exact $pending $leaf]
        }
        lappend order $next
        set previous $next
        set point [dict get $flop_point $next]
    }
    return $order
}

# Single-load buffers behind an input pin, with the inverters passed
proc buffer_walk {iterm} {
    set walk [list [list $iterm 0]]
    set inversions 0
    while 1 {
        set net [$iterm getNet]
        set driver [net_driver $net]
        if {$driver eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master]} break
        if {[string match INV* $master]} { incr inversions }
        set iterm [$inst findITerm A]
        lappend walk [list $iterm $inversions]
    }
    return $walk
}

# PRESENT CHAINS
# The head is the net on the first core flop's SI, from the port buffer or from the lockup latch's Q on the cfg_clk
# chain. The last flop stays last: its way to the scan_out port is often shared with its own loads and buffered
# along the wire, and it lies at the strip's south end, where the new order ends too. The chain's wires must keep
# an even count of inverters, and the new order has none between flops; where the old one had an odd count there,
# the head moves back along the buffers from the port, or else the last flop goes and the tail moves back from the
# port buffer's input.
set core_chains [dict create]
set chain_head [dict create]
set chain_tail [dict create]
set chain_anchor [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set core {}
    set in_core [expr {$chain != $scan_cfg_chain}]
    while 1 {
        set next [scan_reach $net 0]
        if {[llength $next] != 1} {
            error "scan restitch: chain $chain at net [$net getName] reaches [llength $next] scan pins"
        }
        lassign [lindex $next 0] kind item inversions
        if {$kind eq "port"} break
        if {$kind eq "lockup"} {
            set in_core 1
            set net [[$item findITerm Q] getNet]
            continue
        }
        if {$in_core} {
            if {[scan_clock_root [$item findITerm CLK]] ne "core_clk"} {
                error "scan restitch: chain $chain holds [$item getName] off core_clk after its lockup latch"
            }
            if {![llength $core]} {
                set head_walk [buffer_walk [$item findITerm SI]]
                set head_inversions $inversions
            }
            lappend core $item
        }
        set net [[$item findITerm QN] getNet]
    }
    dict set core_chains $chain $core
    set out_inversions $inversions

    set found 0
    foreach head $head_walk {
        if {($head_inversions - [lindex $head 1] + $out_inversions) % 2 == 0} {
            dict set chain_head $chain [[lindex $head 0] getNet]
            dict set chain_anchor $chain [lindex $core end]
            set found 1
            break
        }
    }
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} {
        set buffer [[net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
    }
    set tail_walk [lreverse [buffer_walk [$buffer findITerm A]]]
    set buffer_inversions [lindex [scan_reach [[$buffer findITerm Y] getNet] \
        [string match INV* [[$buffer getMaster] getName]]] 0 2]
    foreach head $head_walk {
        if {$found} break
        foreach tail $tail_walk {
            if {($head_inversions - [lindex $head 1] + $buffer_inversions + [lindex $tail 1]) % 2 == 0} {
                dict set chain_head $chain [[lindex $head 0] getNet]
                dict set chain_tail $chain [lindex $tail 0]
                dict set chain_anchor $chain ""
                set found 1
                break
            }
        }
    }
    if {!$found} {
        error "scan restitch: chain $chain has no head and tail with an even count of inverters between them"
    }
}

# CLOCK TREE AND ARRIVALS
estimate_parasitics -placement
set tree_paths [dict create]
set tree_credits [dict create]
set common_credits [dict create]
set flop_leaf [dict create]
set leaf_parent [dict create]
set flop_early [dict create]
set flop_late [dict create]
set flop_cq [dict create]
set flop_point [dict create]
set core_flops {}
foreach chain [dict keys $core_chains] {
    foreach inst [dict get $core_chains $chain] {
        set leaf [[net_driver [[$inst findITerm CLK] getNet]] getInst]
        dict set flop_leaf $inst $leaf
        if {![dict exists $leaf_parent $leaf]} {
            dict set leaf_parent $leaf [lindex [tree_path $leaf] 1]
        }
        lassign [ff_arrival "[$inst getName]/CLK"] early late
        dict set flop_early $inst $early
        dict set flop_late $inst $late
        dict set flop_cq $inst [expr {[ff_output_early "[$inst getName]/QN"] - $early}]
        dict set flop_point $inst [inst_center $inst]
        lappend core_flops $inst
    }
}
set chain_head_point [dict create]
set chain_tail_point [dict create]
foreach chain [dict keys $core_chains] {
    dict set chain_head_point $chain [point_of_net [dict get $chain_head $chain]]
    if {[dict get $chain_anchor $chain] ne ""} {
        dict set chain_tail_point $chain [dict get $flop_point [dict get $chain_anchor $chain]]
    } else {
        dict set chain_tail_point $chain [inst_center [[dict get $chain_tail $chain] getInst]]
    }
}

# FIGURES BEFORE
set shifted {}
foreach order [dict values $core_chains] {
    lappend shifted {*}[lrange $order 1 end]
}
set before [order_figures [dict values $core_chains]]
set before_ends [end_wire $core_chains]
set before_timer [timer_figures $shifted]
set before_slew [sta::max_slew_violation_count]
set before_capacitance [sta::max_capacitance_violation_count]

# STRIPS
# Chains take strips of leaf groups west to east in the order that their flops hold now, each as many core flops
# as before. A group that overflows a strip is split by x.
set strip_order {}
dict for {chain order} $core_chains {
    set sum 0.0
    foreach inst $order {
        set sum [expr {$sum + [lindex [dict get $flop_point $inst] 0]}]
    }
    lappend strip_order [list $chain [expr {$sum / [llength $order]}]]
}
set anchors [lsearch -all -inline -not -exact [dict values $chain_anchor] ""]
set groups [dict create]
foreach inst $core_flops {
    if {$inst ni $anchors} {
        dict lappend groups [dict get $flop_leaf $inst] $inst
    }
}
set queue {}
dict for {leaf members} $groups {
    set placed [lsort -real -index 1 [lmap inst $members { list $inst [lindex [dict get $flop_point $inst] 0] }]]
    set sum 0.0
    foreach entry $placed {
        set sum [expr {$sum + [lindex $entry 1]}]
    }
    lappend queue [list [expr {$sum / [llength $placed]}] [lmap entry $placed { lindex $entry 0 }]]
}
set queue [lsort -real -index 0 $queue]
set strips [dict create]
foreach entry [lsort -real -index 1 $strip_order] {
    set chain [lindex $entry 0]
    set room [expr {[llength [dict get $core_chains $chain]] - ([dict get $chain_anchor $chain] ne "")}]
    set strip {}
    while {$room > 0} {
        set members [lindex $queue 0 1]
        if {[llength $members] <= $room} {
            lappend strip {*}$members
            incr room -[llength $members]
            set queue [lrange $queue 1 end]
        } else {
            lappend strip {*}[lrange $members 0 [expr {$room - 1}]]
            lset queue 0 1 [lrange $members $room end]
            set room 0
        }
    }
    dict set strips $chain $strip
}

# ORDER
set new_chains [dict create]
dict for {chain strip} $strips {
    set order [chain_order $chain $strip]
    if {[dict get $chain_anchor $chain] ne ""} {
        lappend order [dict get $chain_anchor $chain]
    } elseif {[string match *meta* [[lindex $order end] getName]]} {
        # A chain must not end on a synchronizer's first stage.
        set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }
    dict set new_chains $chain $order
}
set after [order_figures [dict values $new_chains]]
set after_ends [end_wire $new_chains]

# REWIRE
set old_buffers {}
dict for {chain order} $core_chains {
    foreach inst $order {
        set iterm [$inst findITerm SI]
        lappend old_buffers {*}[upstream_buffers [$iterm getNet]]
        $iterm disconnect
    }
    if {[dict get $chain_anchor $chain] eq ""} {
        set tail [dict get $chain_tail $chain]
        lappend old_buffers {*}[upstream_buffers [$tail getNet]]
        $tail disconnect
    }
}
dict for {chain order} $new_chains {
    set previous [dict get $chain_head $chain]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[string map {. _ \\ {} [ _ ] _} [$inst getName]]_QN"]
            [$inst findITerm QN] connect $previous
        }
    }
    if {[dict get $chain_anchor $chain] eq ""} {
        [dict get $chain_tail $chain] connect $previous
    }
}

# Buffers and inverters that repair left on the old scan wires and that now drive nothing go, and their nets.
set removed [dict create]
set removed_nets 0
set old_buffers [lsort -unique $old_buffers]
set changed 1
while {$changed} {
    set changed 0
    set kept {}
    foreach inst $old_buffers {
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend kept $inst
            continue
        }
        regexp {^[A-Z]+} [[$inst getMaster] getName] kind
        dict incr removed $kind
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
            incr removed_nets
        }
        set changed 1
    }
    set old_buffers $kept
}

# FIGURES AFTER
estimate_parasitics -placement
set shifted {}
foreach order [dict values $new_chains] {
    lappend shifted {*}[lrange $order 1 end]
}
set after_timer [timer_figures $shifted]
set after_slew [sta::max_slew_violation_count]
set after_capacitance [sta::max_capacitance_violation_count]

# Long new scan wires that break a slew or capacitance limit get buffers; the tree stage legalizes them.
if {$after_slew + $after_capacitance > $before_slew + $before_capacitance} {
    repair_design
    estimate_parasitics -placement
    puts "FLOW scan restitch: repair left [sta::max_slew_violation_count] slew and\
        [sta::max_capacitance_violation_count] capacitance violations"
}

write_scan_chains $reports/scan_chains.txt $scan_chains

set lengths [lmap chain [lsort -integer [dict keys $new_chains]] { llength [dict get $new_chains $chain] }]
puts "FLOW scan restitch: core flops by chain $lengths"
foreach label {before after} {
    lassign [set $label] below worst transitions wire
    lassign [set ${label}_timer] timer_below timer_worst
    puts [format "FLOW scan restitch %s: estimated FF hold slack of %d shift paths %d below %.1f ps, worst %.1f ps;\
        timer %d below, worst %.1f ps" $label [expr {[dict get $transitions leaf] + [dict get $transitions parent] \
        + [dict get $transitions other]}] $below $hold_margin $worst $timer_below $timer_worst]
    puts [format "FLOW scan restitch %s: transitions %d within a leaf, %d within a parent, %d other;\
        wire %.0f um between flops, %.0f um to heads and tails; %d slew and %d capacitance violations" $label \
        [dict get $transitions leaf] [dict get $transitions parent] [dict get $transitions other] $wire \
        [set ${label}_ends] [set ${label}_slew] [set ${label}_capacitance]]
}
puts [format "FLOW scan restitch: removed %d cells from old scan wires (%s), %d nets, in %.1f s" \
    [tcl::mathop::+ 0 {*}[dict values $removed]] $removed $removed_nets \
    [expr {([clock milliseconds] - $restitch_start) / 1000.0}]]
