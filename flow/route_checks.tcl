# ROUTE CHECKS
# A signal net with two or more pins and no wire is unrouted; the supplies must each be one connected grid.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set check_file [open $reports/route_checks.rpt w]
puts $check_file "unrouted nets [llength $unrouted]"
foreach name [lrange $unrouted 0 19] {
    puts $check_file "  $name"
}
close $check_file
puts "FLOW $stage: unrouted nets [llength $unrouted]"
check_power_grid -net VDD
check_power_grid -net VSS
