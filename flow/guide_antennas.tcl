# ANTENNA REPAIR ON THE GLOBAL ROUTE
# Read by the ECO and the patch (eco_procs.tcl) at a level that sets
# ECO_ANTENNAS_ON_GUIDES, and in that level's content keys alone.
#
# The diodes go in on the global route, so that the detailed route after it
# leaves few nets to repair. Each round after the detailed route reroutes every
# net near its diodes, and two such reroutes (T33's fourth route, T35's third)
# stalled in a guide-tiles iteration, one worker building its rule checker's
# polygon corners for over 20 minutes.
#
# The repair's incremental reroute of a clock net can stop in the global router
# (GRT-0183, heap underflow). A global route of the design with the diodes
# placed until then can stop as well (GRT-0172 in the maze router, in the unit's
# second ECO route from a clean checkout), while the route before the repair had
# passed. So a stopped repair is undone: its diodes are taken out, every cell
# goes back to where it stood, and the design is routed globally again as it
# was before the repair. The antennas are then left to the repair after the
# detailed route (eco_procs.tcl).
proc repair_antennas_on_guides {iterations} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }

    if {[catch {repair_antennas -iterations $iterations} message]} {
        utl::warn FLW 927 "antenna repair on the global route stopped ($message), undone and routed globally again"
        set added {}
        set moved 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $before $name]} {
                lappend added $inst
                continue
            }
            lassign [dict get $before $name] location orient status
            if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient
                || [$inst getPlacementStatus] ne $status} {
                $inst setPlacementStatus PLACED
                $inst setOrient $orient
                $inst setLocation {*}$location
                $inst setPlacementStatus $status
                incr moved
            }
        }
        foreach inst $added {
            odb::dbInst_destroy $inst
        }
        utl::info FLW 928 "[llength $added] cells of the stopped repair taken out, $moved cells put back"
        global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    }
    check_placement -verbose
}
