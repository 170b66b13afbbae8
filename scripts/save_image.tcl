set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(IMAGE_DEF)

# Cells and macros only, then the placement density map.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.25 {*}$hidden $::env(IMAGE_OUT)_cells.png
gui::set_heatmap Placement ShowNumbers 0
gui::set_heatmap Placement rebuild
save_image -resolution 0.25 {*}$hidden -display_option {"Heat Maps/Placement Density" true} $::env(IMAGE_OUT)_density.png
