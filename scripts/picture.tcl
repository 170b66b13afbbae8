set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(IMAGE_DEF)

# VIEW
# Signal and clock wires are left out, since at this scale they hide everything else. Of the power grid only the
# top mesh shows, and fill and tap cells stay hidden so that the rows show where logic was placed.
set options {}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7} {
    lappend options [list "Layers/$layer" false]
}
lappend options {"Nets/Signal" false} {"Nets/Clock" false} {"Instances/Physical/*" false}
lappend options {"Misc/Instances/Names" false} {"Misc/Instances/Pins" false} {"Misc/Instances/Pin Names" false}
# Cells smaller than a pixel are drawn only in the detailed view.
lappend options {"Misc/Detailed view" true}

# DIE
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($coordinate) / $units} }]
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / $::env(IMAGE_WIDTH)}]
save_image -area $area -resolution $resolution {*}[concat {*}[lmap option $options { list -display_option $option }]] \
    $::env(IMAGE_OUT)
