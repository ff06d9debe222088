# PATCH ON THE CHOSEN ROUTE
# The last repairs, made on the ECO's chosen route (eco.tcl) with the timing
# views that the level is signed off with:
#   - late port registers lose further delay stages, or a buffer above a leaf
#     that is already the largest cell, and early ones gain a buffer
#     (ECO_PORT_SKEW_PORTS),
#   - drivers of pins over their limits, or within PATCH_NEAR_SHARE (default
#     15%) of them, are sized up,
#   - setup is repaired where it is under PATCH_SETUP_MARGIN and hold where it
#     is under PATCH_HOLD_MARGIN, setup with the test controls held
#     (ECO_FUNCTIONAL_CASE).
# Unchanged cells are locked while the new and resized ones are legalized, and
# the design is routed again in full. Routing only the touched nets, with the
# other wires kept, did not converge on L29's chosen route: the router stopped
# on kept wires (DRT-1010) until the 887 nets with extension points were routed
# again as well, and then its first passes reported about 205,000 violations
# and did not fall (record of L30 in runs/runs.rst).
# The patched route is extracted and checked like the ECO's routes, and it
# takes the place of 6_1_fill.odb only if it has no more misses than the
# chosen route and no worse a worst slack; otherwise the chosen route does.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_eco_final.odb
set here [file dirname [info script]]
source [file join $here extraction.tcl]
source [file join $here routed_drivers.tcl]
source [file join $here eco_procs.tcl]
set block [ord::get_db_block]
set setup_margin [expr {[info exists ::env(PATCH_SETUP_MARGIN)] ? $::env(PATCH_SETUP_MARGIN) : 0.05}]
set hold_margin [expr {[info exists ::env(PATCH_HOLD_MARGIN)] ? $::env(PATCH_HOLD_MARGIN) : 0.03}]
set near_share [expr {[info exists ::env(PATCH_NEAR_SHARE)] ? $::env(PATCH_NEAR_SHARE) : 0.15}]
set rounds [expr {[info exists ::env(PATCH_ROUNDS)] ? $::env(PATCH_ROUNDS) : 1}]
set spef $::env(RESULTS_DIR)/6_0_patch.spef

# The pins over a slew or capacitance limit, as the timer reports them. The
# flow's timer also counts fan-out over the kit's limit of 8 at a few drivers
# that sign-off's electrical check passes; the ECO leaves fan-out out of its
# count too.
proc pins_over_limits {} {
    with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators }
    set count 0
    foreach line [split $report "\n"] {
        if {[string match "*(VIOLATED)*" $line]} {
            incr count
        }
    }
    return $count
}

proc measure {label} {
    set setup [sta::time_sta_ui [functional_setup_slack]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set over [pins_over_limits]
    functional_case 1
    report_checks -path_delay max -fields {slew cap fanout} -digits 3
    functional_case 0
    report_checks -path_delay min -digits 3
    report_check_types -max_slew -max_capacitance -violators
    utl::info FLW 958 [format "%s: worst setup slack %.3f ns%s, hold %.3f ns, %d pins over their limits" \
        $label $setup [expr {[info exists ::env(ECO_FUNCTIONAL_CASE)] ? " with $::env(ECO_FUNCTIONAL_CASE)" : ""}] $hold $over]
    return [list $setup $hold $over]
}

# BEFORE
# Parasitics before the constraints, so that the port budgets count from the
# routed tree's arrivals (as in eco.tcl), and again after them.
extract_kit_parasitics $spef
read_corner_parasitics $spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
read_corner_parasitics $spef
set_dont_use $::env(DONT_USE_CELLS)
set before [measure "chosen route"]

# Each cell's master, place and status
proc cell_states {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
    }
    return $cells
}

# Only new and changed cells are legalized: unchanged ones are locked around
# the detailed placement.
proc legalize_changes {block cells_before} {
    set locked 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            continue
        }
        lassign [dict get $cells_before $name] master x y status
        if {$master eq [[$inst getMaster] getName] && $status in {PLACED FIRM}} {
            $inst setPlacementStatus LOCKED
            incr locked
        } elseif {$status eq "FIRM"} {
            # A fixed cell that the repair resized (on L32's chosen route a
            # read-data register beside its SRAM, sized up onto its locked
            # neighbour: DPL-0033) is legalized with the changes and fixed again.
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            continue
        }
        set status [lindex [dict get $cells_before $name] 3]
        if {[$inst getPlacementStatus] eq "LOCKED" || $status eq "FIRM"} {
            $inst setPlacementStatus $status
        }
    }
    check_placement -verbose
    set changed_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $cells_before $name] || [lrange [dict get $cells_before $name] 0 2] ne $now} {
            incr changed_cells
        }
    }
    utl::info FLW 957 "$changed_cells cells added, changed or moved, $locked locked"
    return $changed_cells
}

# The whole design is routed again and filled, written before the extraction,
# which drops the router's patches (eco.tcl), then extracted and measured.
proc route_and_measure {block spef label} {
    route_again $block
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    orfs_write_db $::env(RESULTS_DIR)/6_0_patch.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_0_patch.sdc
    extract_kit_parasitics $spef
    read_corner_parasitics $spef
    return [measure $label]
}

# CLOCK GATES FAR AHEAD OF THE MEAN
# In shift mode sign-off counts every register that a test port reaches as a port
# register, within 1.2 ns of the mean clock arrival. The tree builder hung the
# memory BIST's clock gate on a leaf shared with later groups, and the clock
# balance (balance_registers.tcl) can only set the chain above both: on T30 its
# registers came 1.5 ns before the mean in shift mode. A clock gate whose
# registers' mean arrival lies more than the limit before the mean over all
# registers gets a buffer of the given cell ahead of its clock pin, and the
# arrivals are read again, up to the given count of rounds.
proc gate_registers {gate} {
    set found {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match sg13g2_buf* [$master getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[$master isSequential] && ![$master isBlock]} {
                lappend found [$inst getName]
            }
        }
    }
    return $found
}

proc delay_early_gates {clock corner limit cell {rounds 8}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "no cell $cell"
    }
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set added 0
    for {set round 0} {$round <= $rounds} {incr round} {
        set all [::clock_arrival::latencies [::clock_arrival::macros]]
        if {![dict exists $all $clock]} {
            error "no register arrival on $clock"
        }
        set times {}
        dict for {pin corners} [dict get $all $clock] {
            if {![dict exists $corners $corner]} {
                error "[get_full_name $pin]: no arrival at corner $corner"
            }
            dict set times [[[sta::sta_to_db_pin $pin] getInst] getName] [dict get $corners $corner]
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
        set early {}
        set earliest 0.0
        foreach gate $gates {
            set values {}
            foreach name [gate_registers $gate] {
                if {[dict exists $times $name]} {
                    lappend values [dict get $times $name]
                }
            }
            if {![llength $values]} {
                continue
            }
            set offset [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]]
            set earliest [expr {min($earliest, $offset)}]
            if {$offset < -$limit} {
                lappend early $gate
            }
        }
        utl::info FLW 948 [format "%s at %s: %d clock gates whose registers come more than %.3f ns before the mean arrival %.3f ns, the earliest %+.3f ns" \
            $clock $corner [llength $early] $limit [sta::time_sta_ui $mean] $earliest]
        if {![llength $early] || $round == $rounds} {
            break
        }
        foreach gate $early {
            set input [$gate findITerm CLK]
            set net [$input getNet]
            set name "early_gate_$added"
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation {*}[$gate getLocation]
            $buffer setPlacementStatus PLACED
            $buffer setSourceType TIMING
            set out [odb::dbNet_create $block "${name}_net"]
            $out setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $out
            $input connect $out
            utl::info FLW 947 "$name ($cell) ahead of [$gate getName]"
            incr added
        }
        global_connect
    }
    return $added
}

# REGISTERS ON BRANCH NETS
# The tree builder hangs a few registers on a branch net of the tree, one that
# drives several buffers of the next level: on T31 u_stage.read_pending[2] was
# the one register on a sg13g2_buf_16 net that drove six more buffers across the
# ungated tree, and its clock pin, at the end of that net's longest wire, stood
# at 154 ps against 150 ps at typical. Where PATCH_BRANCH_BUFFERS is set, a
# register on a clock net with at least that many buffer loads moves to the
# nearest of those buffers that drives registers itself (a leaf), next to the
# registers of its own level, if that leaf lies at less than half the distance
# of the branch net's driver: the move adds the leaf's delay, and shortens the
# register's clock wire by half at least. A first trial without that rule
# moved two receive-tap registers 110 um from their driver onto a leaf 216 um
# away.
proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]
            && ![string match *lgcp* [$master getName]]} {
            return 1
        }
    }
    return 0
}

proc move_branch_registers {block min_buffers} {
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set buffers 0
        set leaves {}
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match sg13g2_buf* [$master getName]]} {
                incr buffers
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL" && [drives_registers $out]} {
                    lappend leaves $inst
                }
            } elseif {[$master isSequential] && ![$master isBlock] && ![string match *lgcp* [$master getName]]} {
                lappend registers $iterm
            }
        }
        if {$buffers < $min_buffers || ![llength $leaves] || ![llength $registers]} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] dx dy
        foreach iterm $registers {
            lassign [[$iterm getInst] getLocation] x y
            set reach [expr {abs($dx - $x) + abs($dy - $y)}]
            set nearest ""
            foreach leaf $leaves {
                lassign [$leaf getLocation] lx ly
                set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                if {$nearest eq "" || $distance < $best} {
                    set nearest $leaf
                    set best $distance
                }
            }
            set leaf_net [[$nearest findITerm X] getNet]
            set unit [expr {double([$block getDbUnitsPerMicron])}]
            if {2 * $best >= $reach} {
                utl::info FLW 984 [format "%s/%s stays on branch net %s, %.1f um from its driver, the nearest leaf %s %.1f um" \
                    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [expr {$reach / $unit}] \
                    [$nearest getName] [expr {$best / $unit}]]
                continue
            }
            $iterm disconnect
            $iterm connect $leaf_net
            utl::info FLW 978 [format "%s/%s moves from branch net %s (%d buffers, driver %.1f um away) to leaf net %s, %.1f um away" \
                [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] $buffers [expr {$reach / $unit}] \
                [$leaf_net getName] [expr {$best / $unit}]]
            incr moved
        }
    }
    utl::info FLW 979 "$moved registers moved from branch nets with at least $min_buffers buffer loads to leaf nets at under half their driver's distance"
    return $moved
}

# SCAN INPUTS SHORT OF HOLD
# A scan input's path is a register output on the next register's SCD pin, with
# nothing between, and a full route moves it as much as the clock wires move: on
# T31 the hold repair left u_east.east_data[22]/SCD above its 0.03 ns margin at
# the patch's check, and the route after it took 0.048 ns back (-0.008 ns at
# sign-off). Its setup has the whole period in func and mbist and 40 ns in shift,
# where the path is used. Where PATCH_SCAN_HOLD_MARGIN is set, each SCD pin
# whose hold slack is under it gets a hold cell of the given kind on its own
# input, so that no other load of the net is delayed; the cells are placed at
# the register and legalized with the other changes.
proc delay_short_scan_inputs {block margin cell} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "no cell $cell"
    }
    set short {}
    set pins [get_pins -hierarchical */SCD]
    if {![llength $pins]} {
        error "no SCD pins"
    }
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        # in the timer's user unit, ns; an unconstrained pin reads INF
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack]} {
            continue
        }
        if {$slack < $margin} {
            lappend short [list $iterm $slack]
        }
    }
    # A later round numbers its cells on from those of the rounds before it.
    set added 0
    set index 0
    foreach entry $short {
        lassign $entry iterm slack
        set inst [$iterm getInst]
        while {[$block findInst scan_hold_$index] ne "NULL"} {
            incr index
        }
        set name "scan_hold_$index"
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        $buffer setSourceType TIMING
        set out [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm A] connect [$iterm getNet]
        [$buffer findITerm X] connect $out
        $iterm disconnect
        $iterm connect $out
        utl::info FLW 980 [format "%s (%s) on %s/SCD, hold slack %.3f ns" $name $cell [$inst getName] $slack]
        incr added
    }
    utl::info FLW 982 "$added scan inputs under $margin ns of hold slack take a hold cell"
    if {$added} {
        global_connect
    }
    return $added
}

# STAGES ABOVE FULL LEAVES
# The port-skew step sizes a late port register's leaf driver up to the largest
# cell that it is given, and no further. On T38's chosen route five east_data
# registers hung on a leaf that was already that cell, east_port_skew_19_1
# (sg13g2_buf_8, seven loads, 0.127 ns at the slow corner), and sign-off read
# the latest 0.502 ns after the mean against the limit of 0.5 ns. The stage
# above that leaf, the first of the two port-skew buffers (post_cts.tcl), drives
# nothing else and takes 0.153 ns. So a port register still later than the
# limit on a leaf of the largest cell loses the nearest buffer above its leaf
# that has a single load, where no port register below that buffer then comes
# earlier than the limit. Returns the number of buffers taken out.
proc remove_stages_above_full_leaves {clock corner limit ports largest} {
    set block [ord::get_db_block]
    set registers [port_registers $block $ports]
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all $clock]} {
        error "no register arrival on $clock"
    }
    set times {}
    set arrivals {}
    dict for {pin corners} [dict get $all $clock] {
        if {![dict exists $corners $corner]} {
            error "[get_full_name $pin]: no arrival at corner $corner"
        }
        lappend times [dict get $corners $corner]
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $registers $name]} {
            dict set arrivals [[dict get $registers $name] getName] [dict get $corners $corner]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offsets [dict map {name time} $arrivals {sta::time_sta_ui [expr {$time - $mean}]}]
    set removed 0
    foreach name [lsort [dict keys $offsets]] {
        if {[dict get $offsets $name] <= $limit} {
            continue
        }
        set leaf [[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput]
        if {$leaf eq "NULL" || [[[$leaf getInst] getMaster] getName] ne $largest} {
            continue
        }
        # Up from the leaf to the nearest buffer with a single load
        set input [[$leaf getInst] findITerm A]
        set stage ""
        while {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set net [$input getNet]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set above [$driver getInst]
            set input [$above findITerm A]
            if {$input eq "NULL" || ![string match sg13g2_buf_* [[$above getMaster] getName]]} {
                break
            }
            if {[llength [clock_loads $net]] == 1} {
                set stage $above
                break
            }
        }
        if {$stage eq ""} {
            utl::warn FLW 998 [format "%s at %+.3f ns: no single-load buffer above its leaf %s" \
                $name [dict get $offsets $name] [[$leaf getInst] getName]]
            continue
        }
        set delay [stage_delay $stage]
        set below [clock_sinks $net]
        set fits 1
        dict for {sink one} $below {
            if {[dict exists $offsets $sink] && [dict get $offsets $sink] - $delay < -$limit} {
                set fits 0
            }
        }
        if {!$fits} {
            utl::warn FLW 998 [format "%s at %+.3f ns: %s (%.3f ns) stays, since a port register below it would come too early" \
                $name [dict get $offsets $name] [$stage getName] $delay]
            continue
        }
        utl::info FLW 999 [format "%s: buffer %s (%.3f ns) taken out above %d registers, for %s at %+.3f ns" \
            [$stage getName] [[$stage getMaster] getName] $delay [dict size $below] $name [dict get $offsets $name]]
        dict for {sink one} $below {
            if {[dict exists $offsets $sink]} {
                dict set offsets $sink [expr {[dict get $offsets $sink] - $delay}]
            }
        }
        foreach iterm [clock_loads $net] {
            $iterm connect [$input getNet]
        }
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $net
        incr removed
    }
    utl::info FLW 953 "$removed buffers taken out above leaves of $largest"
    return $removed
}

# FIRST ROUND
set cells_before [cell_states $block]
remove_fillers
if {[info exists ::env(PATCH_BRANCH_BUFFERS)]} {
    move_branch_registers $block $::env(PATCH_BRANCH_BUFFERS)
}
if {[info exists ::env(ECO_PORT_SKEW_PORTS)]} {
    size_port_clock_drivers clk_core slow 0.40 $::env(ECO_PORT_SKEW_PORTS) {sg13g2_buf_4 sg13g2_buf_8} 6
    # Read on T38's final route with the kit's extraction, the registers on the
    # four leaves that had become sg13g2_buf_8 lay 0.480 to 0.502 ns after the
    # mean, where the patch had estimated them at 0.413 ns at most before its
    # route again: such leaves lose a stage from 0.35 ns.
    remove_stages_above_full_leaves clk_core slow 0.35 $::env(ECO_PORT_SKEW_PORTS) sg13g2_buf_8
    # early ones gain a stage (routed_drivers.tcl)
    delay_early_port_registers clk_core slow 0.40 $::env(ECO_PORT_SKEW_PORTS) sg13g2_buf_2
}
if {[info exists ::env(PATCH_EARLY_GATE_LIMIT)]} {
    delay_early_gates clk_core slow $::env(PATCH_EARLY_GATE_LIMIT) sg13g2_buf_2
}
# Drivers of pins within PATCH_NEAR_SHARE of their own limits are sized too,
# since the full route again moves slews and loads: on L29's chosen route
# _2812_/Y had at least 0.037 pF of its 0.30 pF to spare, and after the route
# again (run L31) it stood 0.009 pF over.
size_signal_drivers 2.507 1.0 sg13g2_buf_8 $near_share

# Estimates for the nets that the edits and the repair make, then the
# extraction over them (see eco.tcl).
estimate_parasitics -placement
read_corner_parasitics $spef
set ::env(SETUP_SLACK_MARGIN) $setup_margin
set ::env(HOLD_SLACK_MARGIN) $hold_margin
# No pin swaps: on T25's chosen route a swap after the port-skew edits stopped
# OpenROAD with a segmentation fault in the global router's dirty-net update
# (GlobalRouter::addDirtyNet under SwapPinsMove).
set ::env(SKIP_PIN_SWAP) 1
if {[info exists ::env(PATCH_SCAN_HOLD_MARGIN)]
    && [delay_short_scan_inputs $block $::env(PATCH_SCAN_HOLD_MARGIN) $::env(PATCH_SCAN_HOLD_CELL)] > 0} {
    estimate_parasitics -placement
    read_corner_parasitics $spef
}
# The resizer's moves follow the global router's state, which a database read
# back from a routed run holds only in part: on L32's chosen route a buffering
# move and then a size-up stopped OpenROAD with segmentation faults in the global
# router (getPinGridPositions, addDirtyNet). A global route first gives them a
# whole one; the route of the patch makes its own afterwards.
if {[functional_setup_slack] < [sta::time_ui_sta $setup_margin]} {
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -placement
    read_corner_parasitics $spef
    repair_setup
}
if {[sta::worst_slack_cmd min] < [sta::time_ui_sta $hold_margin]} {
    repair_hold $block
}
# With no cell changed there is nothing to route again (a route of the unit
# takes about an hour), and the chosen route stands. Each patched route is
# kept as 6_0_patch_<round>.odb.
proc keep_round {round} {
    foreach kind {odb sdc} {
        file copy -force $::env(RESULTS_DIR)/6_0_patch.$kind $::env(RESULTS_DIR)/6_0_patch_$round.$kind
    }
}
set results [list 6_0_eco_final $before]
set routed [expr {[legalize_changes $block $cells_before] > 0}]
if {$routed} {
    set after [route_and_measure $block $spef "patched route"]
    keep_round 1
    lappend results 6_0_patch_1 $after
} else {
    utl::info FLW 955 "no cell changed: the chosen route is not routed again"
    set after $before
}

# FURTHER ROUNDS
# Where the route again leaves a pin over a limit, a setup or a hold miss, the
# patch repairs it on the extracted route and routes the design again, up to
# PATCH_ROUNDS routes in all: drivers of pins over (or near) their limits are
# sized, setup is repaired under PATCH_SETUP_MARGIN, and for a hold miss the
# scan inputs under their margin take hold cells and hold is repaired under
# PATCH_HOLD_MARGIN. Each round keeps the repairs of the rounds before it.
set round 1
while {$routed && ([lindex $after 2] > 0 || [lindex $after 0] < 0.0 || [lindex $after 1] < 0.0)
       && $round < $rounds} {
    incr round
    set cells_before [cell_states $block]
    remove_fillers
    size_signal_drivers 2.507 1.0 sg13g2_buf_8 $near_share
    if {[lindex $after 0] < 0.0} {
        global_route {*}$::env(GLOBAL_ROUTE_ARGS)
        estimate_parasitics -placement
        read_corner_parasitics $spef
        repair_setup
    }
    if {[lindex $after 1] < 0.0} {
        if {[info exists ::env(PATCH_SCAN_HOLD_MARGIN)]} {
            delay_short_scan_inputs $block $::env(PATCH_SCAN_HOLD_MARGIN) $::env(PATCH_SCAN_HOLD_CELL)
        }
        estimate_parasitics -placement
        read_corner_parasitics $spef
        if {[sta::worst_slack_cmd min] < [sta::time_ui_sta $hold_margin]} {
            repair_hold $block
        }
    }
    if {[legalize_changes $block $cells_before] == 0} {
        utl::info FLW 983 "round $round: no cell changed, no route again"
        break
    }
    set after [route_and_measure $block $spef "patched route, round $round"]
    keep_round $round
    lappend results 6_0_patch_$round $after
}

# RESULT
# Fewer misses (setup, hold, a pin over its limit) first, then the better worst
# slack; on a tie the later route stands, as the patched route did against the
# chosen one before there were rounds.
proc misses {figures} {
    lassign $figures setup hold over
    expr {($setup < 0.0 ? 1 : 0) + ($hold < 0.0 ? 1 : 0) + ($over > 0 ? 1 : 0)}
}
proc worst {figures} {
    lassign $figures setup hold
    expr {min($setup, $hold)}
}
set chosen ""
foreach {name figures} $results {
    if {$chosen eq "" || [misses $figures] < [misses $best]
        || ([misses $figures] == [misses $best] && [worst $figures] >= [worst $best])} {
        set chosen $name
        set best $figures
    }
}
utl::info FLW 956 "[expr {$chosen eq "6_0_eco_final" ? "chosen route of the ECO, unpatched" : "patched route $chosen"}] becomes 6_1_fill.odb"
file copy -force $::env(RESULTS_DIR)/$chosen.odb $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$chosen.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
