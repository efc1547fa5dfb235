# Stage 5_2_route: detailed routing along the global routes of stage 5_1_groute.
source [file dirname [info script]]/common/open.tcl
read_db $dir/5_1_groute.odb
# The global routes are stored with the database; the layer range is the level's (Metal5 in the bank, TopMetal1 in
# the die).
set_level_routing $level

# The router's default 64 iterations; its violations report goes beside the stage's reports.
detailed_route \
    -output_drc $dir/reports/5_2_route_drc.rpt \
    -verbose 1
# Antenna faults left after routing: repair_antennas adds diodes on the routed nets (one iteration, as it asks
# when it reads detailed routes) and the router then finishes their wiring; up to three rounds, as long as any fault
# remains. The fill cells leave the rows meanwhile, so that the diodes find room, and come back before routing.
set args [list -output_drc $dir/reports/5_2_route_drc.rpt -verbose 1]
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    puts "antenna repair round $round"
    remove_fillers
    set inserted [repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30]
    filler_placement $fill_masters
    global_connect
    if {$inserted} {
        detailed_route {*}$args
    }
}
check_antennas -report_file $dir/reports/5_2_route_antenna.rpt
write_db $dir/5_2_route.odb
