# MACROS
# Found by master and instance name. Each row stands flush with its core edge, and mirrored pairs (MY, then R0)
# face one pin channel.
proc find_macro {pattern} {
    global macro_masters
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $macro_masters} continue
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $pattern: found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_width {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([[$inst getMaster] getWidth]) / $dbu}
}

proc macro_height {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([[$inst getMaster] getHeight]) / $dbu}
}

# Places a row of instances from x; a pair is {west east} around one channel. Returns the x after the row.
proc place_row {x y_edge pairs} {
    global macro_channel
    foreach pair $pairs {
        lassign $pair west east
        set y [expr {$y_edge eq "south" ? $::core_y0 : $::core_y1 - [macro_height $west]}]
        place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
        set x [expr {$x + [macro_width $west] + $macro_channel}]
        set y [expr {$y_edge eq "south" ? $::core_y0 : $::core_y1 - [macro_height $east]}]
        place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0 -exact
        set x [expr {$x + [macro_width $east]}]
    }
    return $x
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

# West zone: transform memories, chain 0 north, chain 1 south
set west_end 0
foreach chain {0 1} edge {north south} {
    set pairs {}
    foreach {a b} {0 1 2 3} {
        lappend pairs [list [find_macro "gen_chain\\\[$chain\\\].u_xf_ram_$a.*"] [find_macro "gen_chain\\\[$chain\\\].u_xf_ram_$b.*"]]
    }
    set west_end [place_row $core_x0 $edge $pairs]
}

# East zone: history memories along the north edge, flush east
set hist_pairs {}
foreach chain {0 1} {
    lappend hist_pairs [list [find_macro "gen_chain\\\[$chain\\\].u_hist_ram_0.*"] [find_macro "gen_chain\\\[$chain\\\].u_hist_ram_1.*"]]
}
set hist_width 0
foreach pair $hist_pairs {
    foreach inst $pair { set hist_width [expr {$hist_width + [macro_width $inst]}] }
}
set hist_width [expr {$hist_width + 2 * $macro_channel}]
set east_start [expr {$core_x1 - $hist_width}]
place_row $east_start north $hist_pairs

# Middle: profile north and Wiener table south, pins west into their own channel
set prof [find_macro "u_prof_ram.*"]
set wien [find_macro "u_wien_ram.*"]
set middle_x [expr {$east_start - [macro_width $prof]}]
if {$middle_x - $west_end < $macro_channel} {
    error [format "macros: the middle channel is %.2f um, under %.2f um; the core is too narrow" \
        [expr {$middle_x - $west_end}] $macro_channel]
}
place_macro -macro_name [$prof getName] -location [list $middle_x [expr {$core_y1 - [macro_height $prof]}]] -orientation R0 -exact
place_macro -macro_name [$wien getName] -location [list $middle_x $core_y0] -orientation R0 -exact

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "FLOW macro %-36s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}

# Pin channels and the strips beside each row keep a lower density, so hold buffers find room at the pins.
proc soft_density {x0 y0 x1 y1} {
    global dbu channel_density
    set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setMaxDensity $channel_density
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "MY"} continue
    set box [$inst getBBox]
    set x0 [expr {double([$box xMax]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    soft_density $x0 $y0 [expr {$x0 + $macro_channel}] $y1
}
soft_density $west_end [expr {$core_y1 - [macro_height $prof]}] $middle_x $core_y1
soft_density $west_end $core_y0 $middle_x [expr {$core_y0 + [macro_height $wien]}]
