# PINS
# Each group keeps the order of the ports in the module, bus bits from 0 up.
proc port_bits {names} {
    set bits {}
    foreach name $names {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set bterm_name [$bterm getName]
            if {$bterm_name eq $name} {
                lappend found [list -1 $bterm_name]
            } elseif {[string first "$name\[" $bterm_name] == 0 && [regexp {\[([0-9]+)\]$} $bterm_name -> index]} {
                lappend found [list $index $bterm_name]
            }
        }
        if {![llength $found]} {
            error "pins: no port $name"
        }
        foreach bit [lsort -integer -index 0 $found] {
            lappend bits [lindex $bit 1]
        }
    }
    return $bits
}

# Places ports along one edge from a start, at the pin pitch; the router's tracks set the exact spot.
proc place_edge {edge start names} {
    global pin_pitch pin_layer_horizontal pin_layer_vertical die_width die_height
    set position $start
    foreach bit [port_bits $names] {
        switch $edge {
            west  { place_pin -pin_name $bit -layer $pin_layer_horizontal -location [list 0 $position] -force_to_die_boundary }
            east  { place_pin -pin_name $bit -layer $pin_layer_horizontal -location [list $die_width $position] -force_to_die_boundary }
            south { place_pin -pin_name $bit -layer $pin_layer_vertical -location [list $position 0] -force_to_die_boundary }
        }
        set position [expr {$edge eq "south" ? $position + $pin_pitch : $position - $pin_pitch}]
    }
}

# West edge, middle: pilot input
set west_names {pilot_valid pilot_ready pilot_data pilot_symbol pilot_subcarrier}
place_edge west [dict get $pin_starts west] $west_names

# East edge, lower half: estimates out
set east_names {est_valid est_ready est_data est_symbol est_subcarrier}
place_edge east [dict get $pin_starts east] $east_names

# South edge, east of the Wiener table: clocks, resets, register port and scan
set south_names {core_clk core_rst_n cfg_clk cfg_rst_n cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata
    scan_mode scan_en scan_in scan_out}
place_edge south [dict get $pin_starts south] $south_names

set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: not placed: $unplaced"
}
