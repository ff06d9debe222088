# ECO PROCEDURES
# Shared by the ECO on the routed database (eco.tcl) and the patch on its
# chosen route (patch.tcl).

# The folder of these scripts, for the ones that only some levels read
set ::eco_procs_dir [file dirname [file normalize [info script]]]

# Nets from the named inputs to their registers, through logic.
proc unbuffered_nets {block} {
    set kept_nets {}
    set pending {}
    foreach port $::env(ECO_UNBUFFERED_INPUTS) {
        lappend pending [[$block findBTerm $port] getNet]
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $kept_nets [$net getName]]} {
            continue
        }
        dict set kept_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [dict keys $kept_nets]
}

# Hold repair works with every such net kept first. A register behind the
# inputs that still misses hold then takes its hold cell on its own input net,
# if that net reaches it alone: the cell delays no other endpoint. Unlocking
# every register's own net let hold repair put cells on the east output registers
# that met hold by a few picoseconds, and they then came out 0.16 ns short of
# setup (T19 trial); keeping them all left east_first 0.095 ns short of hold at
# the fast corner (run T19).
proc repair_hold {block} {
    if {![info exists ::env(ECO_UNBUFFERED_INPUTS)]} {
        repair_timing_helper -hold
        return
    }
    set kept_nets [unbuffered_nets $block]
    foreach name $kept_nets {
        set_dont_touch [get_nets $name]
    }
    utl::info FLW 990 "[llength $kept_nets] nets behind $::env(ECO_UNBUFFERED_INPUTS) take no hold cell"
    repair_timing_helper -hold
    set opened {}
    foreach name $kept_nets {
        set net [$block findNet $name]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} {
            continue
        }
        set pin [get_pins "[[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]"]
        if {[get_property $pin slack_min] < 0.0} {
            unset_dont_touch [get_nets $name]
            lappend opened $name
        }
    }
    utl::info FLW 989 "[llength $opened] registers behind $::env(ECO_UNBUFFERED_INPUTS) still short of hold take a hold cell on their own input net"
    if {[llength $opened]} {
        repair_timing -hold -hold_margin 0.0 -verbose
    }
    foreach name $kept_nets {
        if {$name ni $opened} {
            unset_dont_touch [get_nets $name]
        }
    }
}

# Setup in the sign-off modes
# The flow's constraints leave the test controls free, so that shift paths get
# hold repair; setup is then timed from test_mode and scan_en too. At the top
# the worst such path runs from test_mode into a partition's clock gates, 1.5 ns
# short (the unit's trial of this run), which no sign-off mode times: func and
# mbist hold test_mode and scan_en at 0, and shift holds them at 1 at a 40 ns
# period. Where ECO_FUNCTIONAL_CASE names those ports with their values, setup
# is judged and repaired with them held, and hold with them free.
proc functional_case {on} {
    if {![info exists ::env(ECO_FUNCTIONAL_CASE)]} {
        return
    }
    foreach {port value} $::env(ECO_FUNCTIONAL_CASE) {
        if {$on} {
            set_case_analysis $value [get_ports $port]
        } else {
            unset_case_analysis [get_ports $port]
        }
    }
}

proc repair_setup {} {
    functional_case 1
    repair_timing_helper -setup
    functional_case 0
}

proc functional_setup_slack {} {
    functional_case 1
    set slack [sta::worst_slack_cmd max]
    functional_case 0
    return $slack
}

# ROUTING
# Every signal wire is taken off and routed again along new guides. Wires kept on
# nets whose cells had moved or changed left the router with non-orthogonal
# segments (DRT-1010, run L17).
proc route_again {block} {
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    utl::info FLW 991 "$rerouted nets to route again"
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    # At the unit, the diodes go in on the global route (guide_antennas.tcl).
    if {[info exists ::env(ECO_ANTENNAS_ON_GUIDES)]} {
        source [file join $::eco_procs_dir guide_antennas.tcl]
        repair_antennas_on_guides $::env(ECO_ANTENNAS_ON_GUIDES)
    }
    route_details
}

# Detailed routing, then antenna repair. Each round of antenna diodes reroutes
# the nets around them, which can make new violations, so repair and routing
# alternate until the check is clean.
proc route_details {} {
    set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
    if {[info exists ::env(OR_SEED)]} {
        lappend route_args -or_seed $::env(OR_SEED)
    }
    detailed_route {*}$route_args
    # After two rounds the repair takes diodes alone with a margin on the ratio:
    # in run T21 one net into a hold cell kept its violation through four rounds.
    for {set round 0} {$round < 6 && [check_antennas]} {incr round} {
        if {$round < 2} {
            repair_antennas
        } else {
            repair_antennas -diode_only -ratio_margin 20
        }
        detailed_route {*}$route_args
    }
    if {[check_antennas]} {
        utl::warn FLW 995 "Antenna violations remain after $round rounds"
    }
}
