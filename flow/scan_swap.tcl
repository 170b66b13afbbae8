# SCAN SWAP
# Each plain flop becomes its scan twin under the same name; SE goes to scan_en and SI stays open until the chains
# are stitched after placement. Flops with an asynchronous clear have no twin and stay out of the chains.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set twin ""
    foreach {plain scan} $scan_flop_map {
        if {[string match "${plain}_*" $name]} {
            set twin [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
        }
    }
    if {$twin eq ""} continue

    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$new findITerm $pin] connect $net
        }
    }
    [$new findITerm SE] connect $scan_enable
    incr swapped
}

# Gates that synthesis added have their test enable tied low: scan must open them too.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    set net [$test getNet]
    if {$net eq "NULL" || [$net getName] eq "scan_en"} continue
    $test disconnect
    $test connect $scan_enable
    incr opened
}
puts "FLOW scan swap: $swapped flops, $opened clock gates opened to scan_en"
