# ECO ON THE ROUTED DATABASE
# Reads the routed and filled database, repairs slew, capacitance, clock fan-out,
# setup and hold with extracted parasitics, and routes the signal nets again.
# The chosen route, 6_0_eco_final.odb, goes to the patch (patch.tcl), whose
# result takes the place of 6_1_fill.odb, from which the flow's final report and
# GDS steps then run again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source [file join [file dirname [info script]] extraction.tcl]

# PARASITICS
# Extracted with sign-off's rules and read at each corner with sign-off's
# scaling (capacitance 1.12 at slow, 0.88 at fast), so that repair works on the
# loads that sign-off will see. They are read before the constraints, because
# the port budgets take their reference register from the clock arrivals at that
# point, and again after them for the loads that the constraints set.
#
# Nets that the repair makes have no extraction. Placement estimates with the
# fitted wire values (extraction.tcl) are made just before the repair (see there),
# so that the resizer estimates every net that it makes or changes; the extraction
# read after them replaces the estimates of the routed nets. Without them a new
# net has only its pins' load: run T19's ECO put a sg13g2_buf_1 on 488 fF of
# routed wire (fanout9946), which broke setup by 1.86 ns and the slew and
# capacitance limits on the broadcast gate's enable.
extract_kit_parasitics $::env(RESULTS_DIR)/6_0_eco.spef
read_corner_parasitics $::env(RESULTS_DIR)/6_0_eco.spef
set block [ord::get_db_block]

# Clock buffers and signal drivers sized by their routed load (routed_drivers.tcl):
# clock buffers with a load pin over 0.22 ns at the slow corner, about 135 ps at
# the typical corner, where the clock-pin limit is 150 ps (T22's 0.28 ns slow
# read 169 ps typical), and drivers of nets over 80% of
# the kit's slew limit of 2.507 ns or over their capacitance limit. This comes
# before the constraints are read, so that the port budgets count from the clock
# arrivals of the sized tree.
source [file join [file dirname [info script]] routed_drivers.tcl]
size_clock_drivers 0.22 {sg13g2_buf_8 sg13g2_buf_16}
size_signal_drivers 2.507 0.8 sg13g2_buf_8

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
read_corner_parasitics $::env(RESULTS_DIR)/6_0_eco.spef
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min
report_tns

# Late port registers lose a delay stage of the tree above them, or get a
# stronger clock driver up to sg13g2_buf_8 (routed_drivers.tcl), when they are
# over 0.40 ns from the mean arrival at the slow corner, against sign-off's
# 0.5 ns, which leaves room for the routes that follow.
if {[info exists ::env(ECO_PORT_SKEW_PORTS)]} {
    size_port_clock_drivers clk_core slow 0.40 $::env(ECO_PORT_SKEW_PORTS) {sg13g2_buf_4 sg13g2_buf_8}
}

# REPAIR
# The repair works on placement: incremental global routing beside it stopped on
# a pin that setup repair had moved (GRT-0703), so the design is routed again in
# full after the repair.
remove_fillers

# Clock fan-out
# The kit's fan-out limit of 8 holds on clock nets too, and the tree builder left
# the root buffer of a gated branch with 16 loads (run L16). Such a net's loads are
# split among copies of its driver, one level down, so every load of the branch
# gains the same stage.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {$iterm eq $driver ? [continue] : $iterm}}]
    if {[llength $loads] <= 8} {
        continue
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        utl::warn FLW 993 "[$net getName] has [llength $loads] clock loads behind [$master getName], left as it is"
        continue
    }
    set output [[$driver getMTerm] getName]
    set groups [expr {([llength $loads] + 7) / 8}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * 8}] [expr {$group * 8 + 7}]]
        set name "clock_split_[$net getId]_$group"
        set copy [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block "${name}_net"]
        $branch setSigType CLOCK
        set x 0
        set y 0
        foreach member $members {
            lassign [$member getAvgXY] found member_x member_y
            incr x $member_x
            incr y $member_y
            $member connect $branch
        }
        $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect $net
        [$copy findITerm $output] connect $branch
    }
    utl::info FLW 992 "[$net getName]: [llength $loads] clock loads split over $groups copies of its driver"
}
global_connect

# Port buffers
# The scan chains are stitched after the flow buffers its ports, so a chain's
# first flop takes its scan input straight from the port and its last flop, or
# the gate behind it, drives its scan output. Each such port gets a buffer at
# its pin.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $cells] == 1 && [string match sg13g2_buf_* [lindex $cells 0]]} {
        continue
    }
    set name "port_buffer_[string map {[ _ ] {}} [$bterm getName]]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set inner [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$net getITerms] {
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr buffered
}
utl::info FLW 994 "$buffered ports buffered"
global_connect

# Estimates, then the extraction over them, after the last edit by hand: an edit
# made after the estimates leaves the resizer with nets to update, and it stops
# (EST-0104).
estimate_parasitics -placement
read_corner_parasitics $::env(RESULTS_DIR)/6_0_eco.spef
repair_design_helper

source [file join [file dirname [info script]] eco_procs.tcl]

# Input fan-out kept from hold cells
# Hold repair put a 1 ns delay cell on the shared fan-out of east_ready, whose
# setup budget inside the unit is 3 ns, and sign-off then found the east registers
# 0.67 ns short, though their hold slack was 0.04 ns without it (run T15). Where
# such inputs are named, setup is repaired first, and the nets from the inputs to
# their registers then take no hold cell. Setup repair swaps pins and so stops on
# a net that is kept (ODB-0372).
if {[info exists ::env(ECO_UNBUFFERED_INPUTS)] || [info exists ::env(ECO_FUNCTIONAL_CASE)]} {
    repair_setup
    repair_hold $block
} else {
    repair_timing_helper
}

# Timing repair moves loads between drivers without regard to their limits (run
# T19's ECO left four drivers over the fan-out limit), so the limits are repaired
# once more.
repair_design_helper
detailed_placement
check_placement -verbose

route_again $block

# TIMING AND SLEW AFTER ROUTING
# Repair meets its margins on estimates for the nets that the repair and the
# clock split made, and the routes can take them back: L24 and L25 ended their
# repair at +0.060 ns and came out of routing 0.03 to 0.04 ns short of hold at
# the partition's input registers, and T21 0.27 ns short on four scan inputs.
# The routed design is extracted; while setup or hold is short or a net is over
# 80% of the slew limit, the drivers are sized on that extraction, setup and
# hold are repaired on it, and the design is routed again, at most three times.
# repair_design is not run there: with the design globally routed it builds its
# trees from the routes, which the repair has left behind (RSZ-0074 in the
# partition's first trial of these rounds).
# Every route is extracted and checked: in run T22 the last of two such rounds
# went unchecked and left a setup miss (-0.063 ns) and two pins over the slew
# limit.
#
# Each route is filled and written before it is extracted, since the extraction
# drops the router's patches: run L27 wrote its database after the extraction
# of its last route and lost them (8,722 Min_Area markers on Metal2 at
# sign-off). A round's routes can also be worse than an earlier round's (L27:
# +0.119 ns after the second route, -0.014 ns after the third), so the rounds
# stop at the first route with setup, hold and every pin's limits met, and the
# result is the route with the fewest misses (see RESULT).
set routes {}
for {set round 1} {1} {incr round} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    orfs_write_db $::env(RESULTS_DIR)/6_0_eco_route$round.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco_route$round.sdc
    extract_kit_parasitics $::env(RESULTS_DIR)/6_0_eco_routed.spef
    read_corner_parasitics $::env(RESULTS_DIR)/6_0_eco_routed.spef
    set setup [functional_setup_slack]
    set hold [sta::worst_slack_cmd min]
    functional_case 1
    report_checks -path_delay max -fields {slew cap fanout} -digits 3
    functional_case 0
    report_checks -path_delay min -digits 3
    set sized [size_signal_drivers 2.507 0.8 sg13g2_buf_8]
    set over $::routed_pins_over_limit
    utl::info FLW 988 [format "route %d: worst setup slack %.3f ns%s, hold %.3f ns, %d pins over their limits" \
        $round [sta::time_sta_ui $setup] [expr {[info exists ::env(ECO_FUNCTIONAL_CASE)] ? " with $::env(ECO_FUNCTIONAL_CASE)" : ""}] \
        [sta::time_sta_ui $hold] $over]
    lappend routes [list $round [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $over]
    if {$setup >= 0.0 && $hold >= 0.0 && $over == 0} {
        break
    }
    if {$round > 3} {
        utl::warn FLW 987 "timing or pin limits still short after three rounds of repair on the routed design"
        break
    }
    remove_fillers
    estimate_parasitics -placement
    read_corner_parasitics $::env(RESULTS_DIR)/6_0_eco_routed.spef
    # Setup is repaired whenever the route leaves it under the repair's margin,
    # so that the next route starts with room: in run L28 the second route left
    # +0.119 ns, no round repaired it, and the third came out at -0.014 ns on the
    # same path. Hold is repaired to its margin in every round.
    if {$setup < [sta::time_ui_sta $::env(SETUP_SLACK_MARGIN)]} {
        repair_setup
    }
    repair_hold $block
    detailed_placement
    check_placement -verbose
    route_again $block
}

# RESULT
# The chosen route, 6_0_eco_final.odb, is what the patch (patch.tcl) reads: the
# one with the fewest of the three misses (setup, hold, a pin over its
# limit), and among those the best worst slack.
set ranked {}
foreach route $routes {
    lassign $route round setup hold over
    set misses [expr {($setup < 0.0 ? 1 : 0) + ($hold < 0.0 ? 1 : 0) + ($over > 0 ? 1 : 0)}]
    lappend ranked [list $round $misses [expr {min($setup, $hold)}]]
}
set chosen [lindex [lsort -integer -index 1 [lsort -real -decreasing -index 2 $ranked]] 0 0]
foreach route $routes {
    utl::info FLW 985 [format "route %d: worst setup slack %.3f ns, hold %.3f ns, %d pins over their limits%s" {*}$route [expr {[lindex $route 0] == $chosen ? ", chosen" : ""}]]
}
file copy -force $::env(RESULTS_DIR)/6_0_eco_route$chosen.odb $::env(RESULTS_DIR)/6_0_eco_final.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco_route$chosen.sdc $::env(RESULTS_DIR)/6_0_eco_final.sdc
