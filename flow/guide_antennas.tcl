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
# (GRT-0183, heap underflow), and the router cannot route again in that run. In
# T40's second ECO route a global route of the netlist and placement that had
# just routed stopped with GRT-0172, and with the repair undone and the guides
# put back, so did the incremental reroute of the antenna repair after the
# detailed route. The run therefore ends with FLW-0927, and the ECO's make rule
# hands on the best route that it finished (flow/eco_fallback.sh).
proc repair_antennas_on_guides {iterations} {
    if {[catch {repair_antennas -iterations $iterations} message]} {
        utl::error FLW 927 "antenna repair on the global route stopped ($message), and the global router cannot route again in this run"
    }
    check_placement -verbose
}
