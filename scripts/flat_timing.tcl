# INPUTS
# One mode and one corner a session. A parasitics path may hold the word CORNER,
# which stands for the corner's name.
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set label "$mode $corner"
set sram_corners {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C typ_1p20V_25C typ_1p20V_25C}
set sram_corner [dict get $sram_corners $corner]
set partitions {u_line0 u_line1 u_line2 u_line3}
source [file join [file dirname [info script]] report_lines.tcl]

set inputs [dict create \
    "cell Liberty" $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib \
    "SRAM Liberty" $::env(SRAM_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib \
    "top netlist" $::env(TOP_NETLIST) \
    "partition netlist" $::env(LINE_NETLIST) \
    "top parasitics" [string map [list CORNER $corner] $::env(TOP_SPEF)] \
    "partition parasitics" [string map [list CORNER $corner] $::env(LINE_SPEF)] \
    "top constraints" $::env(TOP_SDC)]
dict for {name path} $inputs {
    if {![file readable $path]} {
        fail "$label: $name $path is missing"
    }
}
if {$failures} {
    exit 1
}

# DESIGN
# Every partition links to the one partition netlist. A partition left as a black
# box would lose its paths and report nothing, so the link is checked.
read_liberty [dict get $inputs "cell Liberty"]
read_liberty [dict get $inputs "SRAM Liberty"]
read_verilog [dict get $inputs "top netlist"]
read_verilog [dict get $inputs "partition netlist"]
link_design vpu

set unlinked {}
foreach partition $partitions {
    set instance [get_cells -quiet $partition]
    if {$instance eq "" || ![get_property $instance is_hierarchical]} {
        lappend unlinked $partition
    }
}
set leaf_cells [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set black_boxes [llength [lmap cell $leaf_cells {expr {[get_property $cell liberty_cell] eq "" ? $cell : [continue]}}]]
if {[llength $unlinked] || $black_boxes} {
    fail "$label: partitions not linked ([join $unlinked {, }]), $black_boxes cells without Liberty"
    exit 1
}
pass "$label: [llength $leaf_cells] cells linked, [llength $partitions] partitions from one netlist"

# CONSTRAINTS
# The top's constraints read the mode from SIGNOFF_MODE. Port budgets count from
# the mean clock arrival, which needs the propagated tree; a placed design has no
# tree and is timed with ideal clocks.
#
# Sign-off at the top reads the partitions as hardened blocks, so its port
# budgets count from the register nearest the mean arrival over the top's own
# registers, and the unit's views and integration notes give the same
# reference. Read flat, the partitions' registers would join that mean and move
# it (0.82 ns earlier at the slow corner on runs L19 and T16). The constraints
# take the reference from port_reference where it exists: the register of the
# top, outside the partitions, nearest the mean of the top's registers at this
# session's one corner. The arrivals are those of sign-off's own constraint
# helper (::clock_arrival::latencies, the active edge's latency midway between
# early and late, clock gates and SRAMs left out).
proc ::port_reference {clock} {
    global partitions propagated label
    if {!$propagated} {
        return [list -clock $clock]
    }
    set_propagated_clock [all_clocks]
    # The SRAMs are no registers of the tree, as in sign-off, which reads them
    # as blocks.
    set skip [lsort -unique [lmap cell [get_lib_cells -quiet */RM_IHPSG13_*] {get_name $cell}]]
    set all [::clock_arrival::latencies $skip]
    if {![dict exists $all $clock]} {
        fail "$label: no register arrival on $clock for the port reference"
        exit 1
    }
    set times {}
    dict for {pin corners} [dict get $all $clock] {
        set name [get_full_name $pin]
        if {[lsearch -glob $partitions [lindex [split $name /] 0]] >= 0} {
            continue
        }
        if {[dict size $corners] != 1} {
            fail "$label: $name has arrivals at [dict size $corners] corners, one expected"
            exit 1
        }
        lappend times [list [sta::time_sta_ui [lindex [dict values $corners] 0]] $name $pin]
    }
    if {![llength $times]} {
        fail "$label: no register of the top on $clock for the port reference"
        exit 1
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap time $times {lindex $time 0}]] / [llength $times]}]
    set nearest [lindex [lsort -real -index 0 [lmap time $times {list [expr {abs([lindex $time 0] - $mean)}] {*}[lrange $time 1 2]}]] 0]
    puts [format "%s: %s port reference %s, mean arrival %.3f ns over %d registers of the top" \
        $label $clock [lindex $nearest 1] $mean [llength $times]]
    return [list -clock $clock -reference_pin [lindex $nearest 2]]
}
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
if {$propagated} {
    set clock_tree_built 1
}

# PARASITICS
# They are read before the constraints, since the port reference is taken from
# the clock arrivals while the constraints are read, as in sign-off and in the
# ECO; and again after them, which set port loads. Read only after them, as
# until runs L29 and T25, the reference came from the tree without its wires: a
# mean arrival of 3.683 ns at the slow corner against sign-off's 5.109 ns.
proc read_parasitics {} {
    global inputs partitions
    read_spef [dict get $inputs "top parasitics"]
    foreach partition $partitions {
        read_spef -path $partition [dict get $inputs "partition parasitics"]
    }
}
read_parasitics
read_sdc [dict get $inputs "top constraints"]
if {$propagated} {
    set_propagated_clock [all_clocks]
}
read_parasitics
# A wire that shares its name with an instance (the scan output gates) keeps its
# wire but loses the nodes that the file names after it: such drivers are partial.
#
# The tree's dummy loads (clkload*) are drivers whose output reaches nothing, and
# the extraction has no wire for them. A driver without parasitics counts as a
# miss only if its net has a load.
set detail $::env(FLAT_DETAIL)
report_parasitic_annotation -report_unannotated > $detail
set stream [open $detail r]
set annotation [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> unannotated listed partial]} {
    fail "$label: the annotation report was not understood, see $detail"
    exit 1
}
set names [lmap line [split [string trim $listed] "\n"] {string trim $line}]
if {[llength $names] != $unannotated} {
    fail "$label: the annotation report lists [llength $names] drivers against its count of $unannotated"
    exit 1
}
set loaded {}
set loadless 0
foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend loaded $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    if {$net ne ""} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads]} {
        lappend loaded $name
    } else {
        incr loadless
    }
}
if {[llength $loaded]} {
    fail "$label: [llength $loaded] drivers with loads have no parasitics, first [lindex $loaded 0]"
} else {
    pass "$label: every driver with a load has parasitics, $partial of them in part; $loadless drivers of no load (the tree's dummy loads) have none"
}

# SLACK
proc worst_path {delay args} {
    set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    return [list $slack $from $to]
}

proc judge {what delay args} {
    global label
    set path [worst_path $delay {*}$args]
    if {![llength $path]} {
        fail "$what $label: no constrained path"
        return
    }
    lassign $path slack from to
    set text [format "%s %s: %.3f ns, %s to %s" $what $label $slack $from $to]
    if {$slack < 0.0} {
        fail $text
    } else {
        pass $text
    }
}

# Paths that cross a partition's boundary
set partition_inputs [get_pins -filter "direction == input" [lmap partition $partitions {string cat $partition /*}]]
set partition_outputs [get_pins -filter "direction == output" [lmap partition $partitions {string cat $partition /*}]]

judge setup max
judge hold min
judge "setup into a partition" max -through $partition_inputs
judge "hold into a partition" min -through $partition_inputs
judge "setup out of a partition" max -through $partition_outputs
judge "hold out of a partition" min -through $partition_outputs

# DETAIL
report_checks -path_delay max -format full_clock -digits 3 >> $detail
report_checks -path_delay min -format full_clock -digits 3 >> $detail
report_checks -path_delay max -through $partition_inputs -format full_clock -digits 3 >> $detail
report_checks -path_delay min -through $partition_inputs -format full_clock -digits 3 >> $detail
report_checks -path_delay max -through $partition_outputs -format full_clock -digits 3 >> $detail
report_checks -path_delay min -through $partition_outputs -format full_clock -digits 3 >> $detail
report_tns -digits 3 >> $detail

close $report
