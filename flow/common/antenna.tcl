# Antenna faults left after detailed routing: repair_antennas adds diodes on the routed nets (one iteration, as it
# asks when it reads detailed routes) and the router then finishes their wiring; up to three rounds, as long as any
# fault remains. The fill cells leave the rows meanwhile, so that the diodes find room, and come back before
# routing. $route_args are the detailed router's arguments.
proc repair_routed_antennas {route_args} {
    set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        puts "antenna repair round $round"
        remove_fillers
        set inserted [repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30]
        filler_placement $fill_masters
        global_connect
        if {$inserted} {
            detailed_route {*}$route_args
        }
    }
}
