# PATCH ON THE CHOSEN ROUTE
# The ECO (eco.tcl) routes the whole design again after each repair, and every
# such route moved slews and timing by about as much as the repair had gained:
# L29's chosen route kept one SRAM pin 0.9 ps over its slew limit, and T25's
# routes moved the port skew from +0.521 to +0.599 ns. The patch makes the last
# repairs on the chosen route and routes only the nets whose pins changed,
# moved or were added, keeping every other wire:
#   - late port registers lose further delay stages (ECO_PORT_SKEW_PORTS),
#   - drivers of pins over their limits are sized up,
#   - setup is repaired where it is under PATCH_SETUP_MARGIN and hold where it
#     is under PATCH_HOLD_MARGIN, setup with the test controls held
#     (ECO_FUNCTIONAL_CASE).
# Unchanged cells are locked while the new and resized ones are legalized.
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

# Each net's pins, and each cell's master, place and status, before the edits
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# EDITS
remove_fillers
global_route -start_incremental

if {[info exists ::env(ECO_PORT_SKEW_PORTS)]} {
    size_port_clock_drivers clk_core slow 0.40 $::env(ECO_PORT_SKEW_PORTS) {sg13g2_buf_4 sg13g2_buf_8} 6
}
size_signal_drivers 2.507 1.0 sg13g2_buf_8

# Estimates for the nets that the edits and the repair make, then the
# extraction over them (see eco.tcl).
estimate_parasitics -placement
read_corner_parasitics $spef
set ::env(SETUP_SLACK_MARGIN) $setup_margin
set ::env(HOLD_SLACK_MARGIN) $hold_margin
if {[functional_setup_slack] < [sta::time_ui_sta $setup_margin]} {
    repair_setup
}
if {[sta::worst_slack_cmd min] < [sta::time_ui_sta $hold_margin]} {
    repair_hold $block
}

# Only new and changed cells are legalized.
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
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $cells_before $name] 3]
    }
}
check_placement -verbose

# Wires off every net whose pins changed or whose cells changed or moved
set changed_cells 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 0 2] eq $now} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
# The router reads the kept wires too, and stops (DRT-1010) on a kept wire
# whose extension points (the decoder's POINT_EXT) it takes for a segment that
# is not orthogonal: 888 of L29's 29,800 routed nets have them. Those nets are
# routed again too.
set decoder [odb::dbWireDecoder]
set extended 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
        continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
            dict set touched [$net getName] 1
            incr extended
            break
        }
    }
}
utl::info FLW 954 "$extended kept nets have extension points"
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::info FLW 957 "$changed_cells cells added, changed or moved, $locked locked; $rerouted nets to route again"

# ROUTING of the touched nets
# Should the router still stop on a kept wire (DRT-1010), the nets that it
# names lose their wires as well, and it starts again, at most five times.
proc route_kept {args} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$args} message options]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set names [lsort -unique [lmap {all name} [regexp -all -inline {DRT-1010\] Unsupported non-orthogonal wire [^\n]* on net (\S+)} $text] {set name}]]
        if {![llength $names] || $attempt == 5} {
            return -options $options $message
        }
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "DRT-1010 names net $name, which is not in the design"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        utl::info FLW 955 "attempt $attempt: [llength $names] kept nets with segments that are not orthogonal lose their wires"
    }
}

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/patch_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
route_kept {*}$route_args
for {set round 0} {$round < 6 && [check_antennas]} {incr round} {
    if {$round < 2} {
        repair_antennas
    } else {
        repair_antennas -diode_only -ratio_margin 20
    }
    route_kept {*}$route_args
}
if {[check_antennas]} {
    utl::warn FLW 995 "Antenna violations remain after $round rounds"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
# Written before the extraction, which drops the router's patches (eco.tcl).
orfs_write_db $::env(RESULTS_DIR)/6_0_patch.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_patch.sdc

# AFTER
extract_kit_parasitics $spef
read_corner_parasitics $spef
set after [measure "patched route"]

# RESULT
# Fewer misses (setup, hold, a pin over its limit) first, then the better worst
# slack.
proc misses {figures} {
    lassign $figures setup hold over
    expr {($setup < 0.0 ? 1 : 0) + ($hold < 0.0 ? 1 : 0) + ($over > 0 ? 1 : 0)}
}
proc worst {figures} {
    lassign $figures setup hold
    expr {min($setup, $hold)}
}
if {[misses $after] < [misses $before]
    || ([misses $after] == [misses $before] && [worst $after] >= [worst $before])} {
    set chosen 6_0_patch
} else {
    set chosen 6_0_eco_final
}
utl::info FLW 956 "[expr {$chosen eq "6_0_patch" ? "patched route" : "chosen route of the ECO, unpatched"}] becomes 6_1_fill.odb"
file copy -force $::env(RESULTS_DIR)/$chosen.odb $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$chosen.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
