# MACROS
# Placed at their frozen corners; each row stands flush with its core edge, and mirrored pairs (MY, then R0) face
# one pin channel.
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

set macro_count 0
foreach {name orient x y} $macro_places {
    set inst [find_macro "[string map [list {[} {\[} {]} {\]}] $name].*"]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    incr macro_count
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count -1
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "FLOW macro %-36s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}
if {$macro_count != 0} {
    error "macros: the frozen table and the netlist differ by $macro_count"
}

# Pin channels and the strips beside each row keep a lower density, so hold buffers find room at the pins.
proc soft_density {x0 y0 x1 y1} {
    global dbu channel_density
    set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setMaxDensity $channel_density
}
proc macro_box {pattern} {
    global dbu
    set box [[find_macro $pattern] getBBox]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "MY"} continue
    set box [$inst getBBox]
    set x0 [expr {double([$box xMax]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    soft_density $x0 $y0 [expr {$x0 + $macro_channel}] $y1
}
# Middle zone: the profile memory's pin channel, and below it the Wiener table's where that stands in the same column
if {![info exists middle_strips]} {
    set middle_strips {north south}
}
set west_end [lindex [macro_box "gen_chain\\\[0\\\].u_xf_ram_3.*"] 2]
lassign [macro_box "u_prof_ram.*"] middle_x prof_y0
if {"north" in $middle_strips} {
    soft_density $west_end $prof_y0 $middle_x [expr {$core_margin + $core_height}]
}
if {"south" in $middle_strips} {
    lassign [macro_box "u_wien_ram.*"] - - - wien_y1
    soft_density $west_end $core_margin $middle_x $wien_y1
}
