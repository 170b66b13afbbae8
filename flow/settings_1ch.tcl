# ONE-CHAIN DERIVATIVE (release 1.4, in progress)
# Read after release 1.0's settings in every stage of the derivative's flow; changes only what it names. Period,
# uncertainty, port budgets and constraint files are release 1.0's.

# FLOORPLAN
# Sized from the first synthesis at one chain (run record 029): 41,422 cells of 7,329.9 um2 with the scan twins,
# and 7,724.6 um2 of macros. At 63% (cells, taps and macros) a 3:2 core needs 23,952 um2, 189.6 x 126.4 um. On the
# 2.16 um grid the nearest is 88 x 58 steps, 190.08 x 125.28 um (aspect 1.517), at 63.4%. Frozen with the limits'
# die_area_um2 goal: die 194.40 x 129.60 um, 25,194.2 um2.
set die_width 194.40
set die_height 129.60
set core_width 190.08
set core_height 125.28
set core_utilization 0.634
set max_utilization 0.65

# MACROS
# Core x 2.16 to 192.24, y 2.16 to 127.44. North edge, west to east: the transform buffers as two mirrored pairs,
# the profile memory back to back with the history pair, the history pair flush with the east edge. The Wiener
# table stands on the south edge under the transform row, in no column of an 84 um macro: 42 + 42 um with halos
# leave 39.1 um of rows between it and the transform row, where 84 + 42 um would not fit in 125.28 um.
set macro_places {
    gen_chain[0].u_xf_ram_0   MY   2.160  85.440
    gen_chain[0].u_xf_ram_1   R0  36.160  85.440
    gen_chain[0].u_xf_ram_2   MY  52.880  85.440
    gen_chain[0].u_xf_ram_3   R0  86.880  85.440
    u_prof_ram                R0 124.800  43.440
    gen_chain[0].u_hist_ram_0 MY 141.520  43.440
    gen_chain[0].u_hist_ram_1 R0 175.520  43.440
    u_wien_ram                MY  60.000   2.160
}
# Edge of each macro, and the macros flush with the west and east core edges, for the floorplan check
set macro_edges {
    gen_chain[0].u_xf_ram_0 north gen_chain[0].u_xf_ram_1 north gen_chain[0].u_xf_ram_2 north
    gen_chain[0].u_xf_ram_3 north u_prof_ram north gen_chain[0].u_hist_ram_0 north gen_chain[0].u_hist_ram_1 north
    u_wien_ram south
}
set macro_flush_west {gen_chain[0].u_xf_ram_0}
set macro_flush_east {gen_chain[0].u_hist_ram_1}
# The Wiener table faces east (MY) and gets the pin channel of a mirrored macro; the profile memory's channel
# runs from the transform row to it.
set middle_strips {north}

# PINS
# West: pilots centred on the core's middle (64.8 um), 53 pins over 10.2 um. East: the estimates below the history
# pair (its halo starts at 42.36 um), centred in the lowest 36 um of the edge. South: clocks, resets, register
# port and scan, 121 pins from 82.08 um, east of the Wiener table's halo (77.80 um) and 15 um west of the die's
# middle.
set pin_starts {west 69.888 east 25.008 south 82.080}
set pin_ranges {west {59.0 71.0} east {2.16 38.16} south {80.0 110.0}}

# HOLD
# Release 1.3's allowance by input class: port inputs 8 ps, every other endpoint release 1.0's 2.5 ps.
set hold_port_flow_gap 8.0     ;# ps

# SCAN
# The chains are stitched again along the built tree, which writes the one chain report.
set scan_restitch 1

# HOLD DELAY OFF SETUP TAILS
set eco_hold_off_tail 1

# LAST STAGE
# The flow ends with release 1.3's leakage recovery on the repaired database.
set flow_final 8_recover
