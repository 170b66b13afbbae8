set platform $::env(CHECK_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(CHECK_DEF)

# Fill and taps have no logic.
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$cell getName]]} { lappend physical [$cell getName] }
    }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST).tmp
file rename -force $::env(CHECK_NETLIST).tmp $::env(CHECK_NETLIST)
