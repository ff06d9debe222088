# INPUTS
# The same netlists, parasitics and activity as the power report. Full load is the
# workload run's full_load window, which the ratios divide by.
set corner $::env(POWER_CORNER)
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C typ_1p20V_25C typ_1p20V_25C} $corner]
set partitions {u_line0 u_line1 u_line2 u_line3}
set runs {idle workload two_lines}
set activity_dir $::env(ACTIVITY_DIR)
set report_dir $::env(BRANCH_DIR)
source [file join [file dirname [info script]] report_lines.tcl]

set inputs [dict create \
    "cell Liberty" $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib \
    "SRAM Liberty" $::env(SRAM_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib \
    "top netlist" $::env(TOP_NETLIST) \
    "partition netlist" $::env(LINE_NETLIST) \
    "top parasitics" [string map [list CORNER $corner] $::env(TOP_SPEF)] \
    "partition parasitics" [string map [list CORNER $corner] $::env(LINE_SPEF)] \
    "top constraints" $::env(TOP_SDC)]
foreach run $runs {
    dict set inputs "$run activity" $activity_dir/$run.saif
    dict set inputs "$run log" $activity_dir/$run.log
}
dict for {name path} $inputs {
    if {![file readable $path]} {
        fail "$name $path is missing"
    }
}
if {$failures} {
    exit 1
}

# Each run must have passed the bench's checks and recorded its window.
foreach run $runs {
    set stream [open [dict get $inputs "$run log"] r]
    set log [read $stream]
    close $stream
    set errors [regexp -all -line {^ERROR} $log]
    if {$errors || ![regexp -line {^activity from ([0-9.]+) ns} $log -> from] || ![regexp -line {^activity to ([0-9.]+) ns} $log -> to]} {
        fail "$run: $errors bench errors or no activity window in [dict get $inputs "$run log"]"
        continue
    }
    dict set windows $run [list $from $to]
}
if {$failures} {
    exit 1
}

# DESIGN
read_liberty [dict get $inputs "cell Liberty"]
read_liberty [dict get $inputs "SRAM Liberty"]
read_verilog [dict get $inputs "top netlist"]
read_verilog [dict get $inputs "partition netlist"]
link_design vpu

set ::env(SIGNOFF_MODE) func
if {$::env(CLOCKS) eq "propagated"} {
    set clock_tree_built 1
}
read_sdc [dict get $inputs "top constraints"]
if {$::env(CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
read_spef [dict get $inputs "top parasitics"]
foreach partition $partitions {
    read_spef -path $partition [dict get $inputs "partition parasitics"]
}

# Every driver on a net must have its parasitics, or its switching power is
# understated. The clock tree's dummy loads drive no net. A few nets are let
# through and listed, because sign-off's extraction of the top leaves out a few
# at the partitions' pins, while a mismatch of names loses hundreds.
report_parasitic_annotation -report_unannotated > $report_dir/vpu.annotation
set stream [open $report_dir/vpu.annotation r]
set unannotated [lsearch -all -inline -not -regexp [split [string trim [read $stream]] \n] {^Found }]
close $stream
set missing [lmap name $unannotated {
    set pin [get_pins -quiet [string trim $name]]
    expr {$pin ne "" && [$pin net] eq "NULL" ? [continue] : [string trim $name]}
}]
set nets [llength [get_nets -hierarchical *]]
set text "[llength $unannotated] drivers without parasitics, [llength $missing] of them on a net (of $nets nets)[expr {[llength $missing] ? ": [lrange $missing 0 4]" : ""}]"
if {[llength $missing] > 0.001 * $nets} {
    fail $text
} else {
    pass $text
}

# CLOCK NETWORK
# Every clock pin is reached from its root through buffers and inverters. A clock
# gate starts a branch of its own, named after the gate. Inside a partition the
# cells above its root gate form its ungated branch.
set registers [dict create]
foreach cell [all_registers -cells] {
    if {![string match RM_* [get_property $cell ref_name]]} {
        dict set registers [get_full_name $cell] 1
    }
}
set branch_of [dict create]
set parent_of [dict create trunk {} tck {}]
set gate_of [dict create]
set other_sinks [dict create]
set leaf_drivers [dict create]
set dummy_loads [dict create]
set queue [list [list [get_nets clk_core] trunk {}] [list [get_nets tck] tck {}]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net branch driver
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        if {[get_property $pin is_hierarchical]} {
            set inner [get_nets -quiet [get_full_name $pin]]
            if {$inner eq ""} {
                fail "no net inside [get_full_name $pin]"
                continue
            }
            set partition [lindex [split [get_full_name $pin] /] 0]
            dict set parent_of "$partition ungated" $branch
            lappend queue [list $inner "$partition ungated" $driver]
            continue
        }
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        set cell [get_property $inst ref_name]
        set port [get_property $pin lib_pin_name]
        if {[regexp {^sg13g2_s?lgcp_} $cell] && $port eq "CLK"} {
            set path [split $name /]
            set gate [regsub {\.u_cell$} [lindex $path end] {}]
            set level [expr {[llength $path] > 1 ? [lindex $path 0] : ""}]
            set child [string trim "$level $gate"]
            dict set parent_of $child $branch
            dict set gate_of $child $inst
            dict set branch_of $name [list $child clock]
            lappend queue [list [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]] $child $name]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $cell]} {
            dict set branch_of $name [list $branch clock]
            # Dummy loads of the clock tree drive no net.
            set output [[get_pins -of_objects $inst -filter "direction==output"] net]
            if {$output ne "NULL"} {
                lappend queue [list $output $branch $name]
            } else {
                dict set dummy_loads $name 1
            }
        } elseif {[dict exists $registers $name] && $port eq "CLK"} {
            dict set branch_of $name [list $branch register]
            dict set leaf_drivers $driver 1
        } elseif {[string match RM_* $cell]} {
            dict incr other_sinks "SRAM $port"
            dict set leaf_drivers $driver 1
        } else {
            dict incr other_sinks "$cell/$port"
        }
    }
}

# Registers that no trace reached would leave clock pin power out of every branch.
# The spare flops' clock pins are tied, so they stand apart.
set untraced 0
set spares 0
dict for {name flag} $registers {
    if {[dict exists $branch_of $name]} {
        continue
    }
    if {[regexp {^spare_\d+_\d+_} [lindex [split $name /] end]]} {
        incr spares
    } else {
        incr untraced
    }
}
set text "[dict size $branch_of] clock cells and register clock pins traced from clk_core and tck,\
    $untraced registers not reached and $spares spare flops apart; other clock sinks:\
    [join [lmap {sink count} $other_sinks {string cat $sink " " $count}] {, }]"
if {$untraced} {
    fail $text
} else {
    pass $text
}

# CLASSES
# Every leaf instance but the SRAMs falls in exactly one class, taken in this
# order. A register's power is split between its clock pin and the rest once the
# activity is known. The repair buffers keep the resizer's name prefix (wire,
# fanout, rebuffer and so on) for the table by cause.
set classes {trunk delay balance branch leaf dummy gate pins repair hold tie antenna flops synthesized logic}
set class_labels [dict create \
    trunk "ungated trunk buffers" \
    delay "delay-chain stages" \
    balance "balance stages" \
    branch "gated branch buffers" \
    leaf "leaf buffers" \
    dummy "tree dummy loads" \
    gate "clock gates" \
    pins "flop clock pins" \
    repair "repair buffers and repeaters" \
    hold "hold cells" \
    tie "tie cells" \
    antenna "antenna diodes" \
    flops "flops' data and leakage" \
    synthesized "buffers from synthesis" \
    logic "logic"]

proc instance_class {name local cell kind branch} {
    global leaf_drivers dummy_loads
    regexp {[^$./]*$} $local base
    switch $kind {
        sram {
            return sram
        }
        register {
            return flops
        }
        clock {
            if {[regexp {^sg13g2_s?lgcp_} $cell]} {
                return gate
            } elseif {[string match delaybuf_balance_* $base]} {
                return balance
            } elseif {[string match delaybuf_* $base]} {
                return delay
            } elseif {[dict exists $dummy_loads $name]} {
                return dummy
            } elseif {[dict exists $leaf_drivers $name]} {
                return leaf
            } elseif {$branch in {trunk tck} || [string match "* ungated" $branch]} {
                return trunk
            }
            return branch
        }
    }
    if {[string match sg13g2_antenna* $cell]} {
        return antenna
    } elseif {[regexp {^sg13g2_tie(hi|lo)} $cell]} {
        return tie
    } elseif {[string match *dlygate* $cell] || [regexp {^(hold|scan_hold_)[0-9]+$} $base]} {
        return hold
    } elseif {![regexp {^sg13g2_(buf|inv)_} $cell]} {
        return logic
    } elseif {[regexp {^_[0-9]+_$} $base]} {
        return synthesized
    }
    set prefix ""
    regexp {^[A-Za-z]+(_[A-Za-z]+)*} $base prefix
    regsub {^(port_buffer|routed_load_buffer|early_port_skew|east_port_skew|clock_split)_.*} $prefix {\1} prefix
    return [list repair [expr {$prefix eq "" ? "(none)" : $prefix}]]
}

# INSTANCES
# Level, block, kind and class of every leaf instance, fixed before any activity
# is read.
set top_blocks {u_tap_link u_rst_sync u_mbist u_stage u_west u_east u_seq u_pkt u_tap u_rx}
set line_blocks {u_mac u_fetch u_fix}
set instances {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} {
        continue
    }
    set name [get_full_name $inst]
    set path [split $name /]
    set local [string trimleft [lindex $path end] \\]
    if {[llength $path] > 1} {
        set level [lindex $path 0]
        set choices $line_blocks
        set block other
    } else {
        set level top
        set choices $top_blocks
        set block glue
    }
    foreach choice $choices {
        if {[regexp "^$choice\[.\$\]" $local]} {
            set block $choice
            break
        }
    }
    if {[string match RM_* [get_property $inst ref_name]]} {
        set kind sram
    } elseif {[dict exists $branch_of $name]} {
        set kind [lindex [dict get $branch_of $name] 1]
    } elseif {[dict exists $registers $name]} {
        set kind register
    } else {
        set kind logic
    }
    set branch [expr {[dict exists $branch_of $name] ? [lindex [dict get $branch_of $name] 0] : ""}]
    set cell [get_property $inst ref_name]
    lassign [instance_class $name $local $cell $kind $branch] class prefix
    lappend instances [list $inst $level $block $kind $branch $cell $class $prefix]
}

# POWER BY RUN
proc add {dict_name key value} {
    upvar 1 $dict_name table
    if {[dict exists $table {*}$key]} {
        dict set table {*}$key [expr {[dict get $table {*}$key] + $value}]
    } else {
        dict set table {*}$key $value
    }
}

proc mw {watts} {
    format %.3f [expr {1e3 * $watts}]
}

# The groups that a class table is kept for: each level, the top's glue, each
# partition's cells outside its blocks, and the clock trunk.
proc class_groups {level block branch} {
    set groups [list $level]
    if {$block in {glue other}} {
        lappend groups "$level $block"
    }
    if {$branch eq "trunk"} {
        lappend groups trunk
    }
    return $groups
}

# Every pin of a register but its clock pin, for the pass with data held still.
set data_pins {}
set clock_pins {}
foreach item $instances {
    lassign $item inst level block kind
    if {$kind ne "register"} {
        continue
    }
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} {
            lappend clock_pins $pin
        } elseif {[get_property $pin direction] in {input output}} {
            lappend data_pins $pin
        }
    }
}

set scene [sta::cmd_scene]
set levels [list top {*}$partitions]
set class_group_names [list top "top glue" trunk {*}[concat {*}[lmap partition $partitions {list $partition "$partition other"}]]]
set power [dict create]
foreach run $runs {
    read_saif -scope vpu_activity/bench/dut [dict get $inputs "$run activity"]
    set design [sta::design_power $scene]
    set design_total [lindex $design 3]

    # A gate is open for the share of clock edges that reach its output.
    dict for {branch gate} $gate_of {
        set density {}
        foreach port {CLK GCLK} {
            lappend density [lindex [get_property [get_pins -of_objects $gate -filter "lib_pin_name==$port"] activity] 0]
        }
        lassign $density clock gated
        dict set power $run open $branch [expr {$clock > 0 ? 100.0 * $gated / $clock : 0.0}]
    }

    # Clock cells count whole in their branch and registers with their internal
    # power, which is their clock pin's; everything else counts in its block.
    set sum 0.0
    set register_powers {}
    foreach item $instances {
        lassign $item inst level block kind branch cell class prefix
        lassign [sta::instance_power $inst $scene] internal switching leakage total
        set sum [expr {$sum + $total}]
        if {$kind eq "sram"} {
            add power [list $run sram] $total
            continue
        }
        set groups [class_groups $level $block $branch]
        if {$class eq "flops"} {
            lappend register_powers [list $inst $groups $internal $total]
        } else {
            foreach group $groups {
                add power [list $run class $group $class] $total
                add power [list $run class_count $group $class] 1
            }
        }
        if {$class eq "repair"} {
            add power [list $run prefix $level $prefix power] $total
            add power [list $run prefix $level $prefix count] 1
        }
        add power [list $run level $level $kind] $total
        add power [list $run block $level $block $kind] $total
        add power [list $run count $level $block $kind] 1
        switch $kind {
            clock {
                add power [list $run branch $branch clock] $total
                add power [list $run branch $branch cells] 1
                add power [list $run item "$branch clock cells"] $total
                add power [list $run type $branch $cell power] $total
                add power [list $run type $branch $cell count] 1
            }
            register {
                if {$branch ne ""} {
                    add power [list $run branch $branch pins] $internal
                    add power [list $run branch $branch registers] 1
                    add power [list $run item "$branch register clock pins"] $internal
                    add power [list $run held $branch "$level $block" power] $internal
                    add power [list $run held $branch "$level $block" count] 1
                    add power [list $run item "$level $block data"] [expr {$total - $internal}]
                } else {
                    add power [list $run item "$level $block data"] $total
                }
            }
            logic {
                add power [list $run item "$level $block data"] $total
            }
        }
    }
    set text [format "%s: instances sum to %s mW, the design to %s mW" $run [mw $sum] [mw $design_total]]
    if {abs($sum - $design_total) > 1e-3 * $design_total} {
        fail $text
    } else {
        pass $text
    }

    # Flop clock pins
    # A register's clock pin power is its internal power with every other pin held
    # still at its own duty, so that the clock pin's tables are weighed by the
    # register's real state and the output arc, which switches with the data, is
    # left out. The clock pins are held at their own activity, because a gate
    # enable that a held register drives would otherwise change them. All
    # activities are read before any is set, since each read after a change
    # propagates them again through the whole design.
    set saved_data [lmap pin $data_pins {concat [list $pin] [get_property $pin activity]}]
    set saved_clock [lmap pin $clock_pins {concat [list $pin] [get_property $pin activity]}]
    foreach entry $saved_data {
        lassign $entry pin density duty
        sta::set_power_pin_activity $pin 0.0 $duty
    }
    foreach entry $saved_clock {
        lassign $entry pin density duty
        sta::set_power_pin_activity $pin $density $duty
    }
    set moved 0
    foreach entry $saved_clock {
        lassign $entry pin density
        if {abs([lindex [get_property $pin activity] 0] - $density) > 1e-6 * max($density, 1.0)} {
            incr moved
        }
    }
    foreach register $register_powers {
        lassign $register inst groups internal total
        set clock [lindex [sta::instance_power $inst $scene] 0]
        foreach group $groups {
            add power [list $run class $group pins] $clock
            add power [list $run class_count $group pins] 1
            # The trunk, like the branch table, holds a register's internal power alone.
            add power [list $run class $group flops] [expr {($group eq "trunk" ? $internal : $total) - $clock}]
            add power [list $run class_count $group flops] 1
        }
    }
    foreach entry [concat $saved_data $saved_clock] {
        lassign $entry pin density duty origin
        if {$origin in {saif vcd user}} {
            sta::set_power_pin_activity $pin $density $duty
        } else {
            sta::unset_power_pin_activity $pin
        }
    }
    set restored [lindex [sta::design_power $scene] 3]
    set text [format "%s: %d register clock pins and %d other register pins; with data held still %d clock pins changed activity;\
        the design returns to %.6f mW from %.6f mW" $run [llength $clock_pins] [llength $data_pins] $moved \
        [expr {$restored * 1e3}] [expr {$design_total * 1e3}]]
    # Activities read back and set again carry their rounding, which moved the
    # total by up to 6e-6 of itself on T33.
    if {$moved || abs($restored - $design_total) > 1e-5 * $design_total} {
        fail $text
    } else {
        pass $text
    }
}

# REPORTS
# One file a run with every table, and the summary with the ratios.
proc cells_total {run args} {
    global power
    set total 0.0
    foreach kind {clock register logic} {
        if {[dict exists $power $run {*}$args $kind]} {
            set total [expr {$total + [dict get $power $run {*}$args $kind]}]
        }
    }
    return $total
}

proc value {run args} {
    global power
    expr {[dict exists $power $run {*}$args] ? [dict get $power $run {*}$args] : 0.0}
}

proc branch_total {run branch} {
    expr {[value $run branch $branch clock] + [value $run branch $branch pins]}
}

# A branch with the branches below it, for the rolled-up column.
proc subtree_total {run branch} {
    global parent_of
    set total [branch_total $run $branch]
    dict for {child parent} $parent_of {
        if {$parent eq $branch} {
            set total [expr {$total + [subtree_total $run $child]}]
        }
    }
    return $total
}

proc branch_rows {branch depth} {
    global parent_of
    set rows [list [list $branch $depth]]
    foreach child [lsort [dict keys $parent_of]] {
        if {[dict get $parent_of $child] eq $branch} {
            lappend rows {*}[branch_rows $child [expr {$depth + 1}]]
        }
    }
    return $rows
}

set branch_rows [concat [branch_rows trunk 0] [branch_rows tck 0]]

# The total that a group's classes must add up to, from the level, block and
# branch sums above.
proc group_total {run group} {
    lassign $group level block
    if {$group eq "trunk"} {
        return [branch_total $run trunk]
    } elseif {$block eq ""} {
        return [cells_total $run level $level]
    }
    return [cells_total $run block $level $block]
}

proc class_sum {run group} {
    global classes
    tcl::mathop::+ 0.0 {*}[lmap class $classes {value $run class $group $class}]
}

# Every group must hold cells, and its classes must add up to its total.
foreach run $runs {
    foreach group $class_group_names {
        set count [tcl::mathop::+ 0 {*}[lmap class $classes {expr {int([value $run class_count $group $class])}}]]
        set total [group_total $run $group]
        set sum [class_sum $run $group]
        set text [format "%s %s: %d cells in %d classes sum to %s mW, the total is %s mW" $run $group $count \
            [llength $classes] [mw $sum] [mw $total]]
        if {!$count || abs($sum - $total) > max(1e-6 * abs($total), 1e-9)} {
            fail $text
        } else {
            pass $text
        }
    }
}

foreach run $runs {
    set stream [open $report_dir/$run.txt w]
    lassign [dict get $windows $run] from to
    puts $stream [format "Standard-cell power of run %s, %.1f to %.1f ns, corner %s (scripts/power_branches.tcl)" $run $from $to $corner]
    puts $stream ""
    puts $stream "By level"
    puts $stream [format "%-10s %10s %10s %10s %10s" level "clock mW" "regs mW" "logic mW" "total mW"]
    foreach level $levels {
        puts $stream [format "%-10s %10s %10s %10s %10s" $level [mw [value $run level $level clock]] \
            [mw [value $run level $level register]] [mw [value $run level $level logic]] [mw [cells_total $run level $level]]]
    }
    puts $stream [format "%-10s %43s" "all cells" [mw [tcl::mathop::+ {*}[lmap level $levels {cells_total $run level $level}]]]]
    puts $stream [format "%-10s %43s" "SRAMs" [mw [value $run sram]]]
    puts $stream ""

    puts $stream "By block (clock is the clock cells named after the block, regs are whole registers)"
    puts $stream [format "%-10s %-12s %7s %10s %10s %10s %10s" level block cells "clock mW" "regs mW" "logic mW" "total mW"]
    foreach level $levels {
        set blocks [expr {$level eq "top" ? [concat [lsort $top_blocks] glue] : [concat $line_blocks other]}]
        foreach block $blocks {
            set count [tcl::mathop::+ 0 {*}[lmap kind {clock register logic} {expr {int([value $run count $level $block $kind])}}]]
            puts $stream [format "%-10s %-12s %7d %10s %10s %10s %10s" $level $block $count \
                [mw [value $run block $level $block clock]] [mw [value $run block $level $block register]] \
                [mw [value $run block $level $block logic]] [mw [cells_total $run block $level $block]]]
        }
    }
    puts $stream ""

    puts $stream "By clock branch (clock cells whole, register clock pins as their internal power; the last column adds the branches below)"
    puts $stream [format "%-52s %6s %6s %6s %10s %10s %10s %10s" branch open cells regs "cells mW" "pins mW" "own mW" "below mW"]
    foreach row $branch_rows {
        lassign $row branch depth
        set open [expr {[dict exists $gate_of $branch] ? [format %5.1f%% [dict get $power $run open $branch]] : ""}]
        puts $stream [format "%-52s %6s %6d %6d %10s %10s %10s %10s" "[string repeat {  } $depth]$branch" $open \
            [expr {int([value $run branch $branch cells])}] [expr {int([value $run branch $branch registers])}] \
            [mw [value $run branch $branch clock]] [mw [value $run branch $branch pins]] \
            [mw [branch_total $run $branch]] [mw [subtree_total $run $branch]]]
    }
    puts $stream ""

    # The larger branches in detail, so that a fix can be aimed at a cell size or a block.
    set large {}
    foreach row $branch_rows {
        set branch [lindex $row 0]
        if {[branch_total $run $branch] > 0.01 * [cells_total $run level top]} {
            lappend large $branch
        }
    }
    puts $stream "Clock cells by type and registers by block in the branches over 1% of the top's power"
    puts $stream [format "%-30s %-26s %7s %10s" branch "cell type or block" count mW]
    foreach branch $large {
        foreach {group table} [list type [value $run type $branch] held [value $run held $branch]] {
            if {$table == 0.0} {
                continue
            }
            foreach key [lsort [dict keys $table]] {
                puts $stream [format "%-30s %-26s %7d %10s" $branch [expr {$group eq "held" ? "regs $key" : $key}] \
                    [expr {int([dict get $table $key count])}] [mw [dict get $table $key power]]]
            }
        }
    }
    puts $stream ""

    puts $stream "Largest contributors (clock cells and register clock pins by branch, data and logic by block)"
    set items [lsort -real -decreasing -stride 2 -index 1 [dict get $power $run item]]
    set all [cells_total $run level top]
    foreach level $partitions {
        set all [expr {$all + [cells_total $run level $level]}]
    }
    set rank 0
    foreach {item watts} $items {
        if {[incr rank] > 25} {
            break
        }
        puts $stream [format "%3d %-56s %10s %6.1f%%" $rank $item [mw $watts] [expr {100.0 * $watts / $all}]]
    }
    puts $stream ""

    puts $stream "By class (mW)"
    puts $stream "Flop clock pins are the registers' internal power with their other pins held still. Glue and other are"
    puts $stream "the cells outside every block. The trunk is the ungated branch of clk_core in the top, in which a register"
    puts $stream "counts with its internal power alone, as in the table by branch."
    puts $stream [format "%-30s%s" class [join [lmap group $class_group_names {format %11s [lindex $group end]}] ""]]
    foreach class $classes {
        puts $stream [format "%-30s%s" [dict get $class_labels $class] \
            [join [lmap group $class_group_names {format %11s [mw [value $run class $group $class]]}] ""]]
    }
    puts $stream [format "%-30s%s" "sum of classes" [join [lmap group $class_group_names {format %11s [mw [class_sum $run $group]]}] ""]]
    puts $stream [format "%-30s%s" "total" [join [lmap group $class_group_names {format %11s [mw [group_total $run $group]]}] ""]]
    puts $stream "Columns: [join $class_group_names {, }]"
    puts $stream ""

    puts $stream "Cells by class"
    puts $stream [format "%-30s%s" class [join [lmap group $class_group_names {format %11s [lindex $group end]}] ""]]
    foreach class $classes {
        puts $stream [format "%-30s%s" [dict get $class_labels $class] \
            [join [lmap group $class_group_names {format %11d [expr {int([value $run class_count $group $class])}]}] ""]]
    }
    puts $stream ""

    puts $stream "Repair buffers and repeaters by name prefix (cells and mW)"
    puts $stream [format "%-24s%s" prefix [join [lmap level $levels {format "%8s %9s" $level mW}] ""]]
    set prefixes {}
    foreach level $levels {
        if {[dict exists $power $run prefix $level]} {
            lappend prefixes {*}[dict keys [dict get $power $run prefix $level]]
        }
    }
    foreach prefix [lsort -unique $prefixes] {
        puts $stream [format "%-24s%s" $prefix [join [lmap level $levels {format "%8d %9s" \
            [expr {int([value $run prefix $level $prefix count])}] [mw [value $run prefix $level $prefix power]]}] ""]]
    }
    close $stream

    # Every table must be in the file.
    set stream [open $report_dir/$run.txt r]
    set text [read $stream]
    close $stream
    foreach heading {"By level" "By block" "By clock branch" "Largest contributors" "By class" "Cells by class" "Repair buffers and repeaters by name prefix"} {
        if {[string first "\n$heading" "\n$text"] < 0} {
            fail "$run: the table \"$heading\" is missing from $report_dir/$run.txt"
        }
    }
}

# Summary with the ratios to full load.
proc ratio_row {label idle full two} {
    say [format "%-52s %10s %10s %10s %9.1f%% %9.1f%%" $label [mw $idle] [mw $full] [mw $two] \
        [expr {$full > 0 ? 100.0 * $idle / $full : 0.0}] [expr {$full > 0 ? 100.0 * $two / $full : 0.0}]]
}

say ""
say [format "%-52s %10s %10s %10s %10s %10s" "By level" "idle mW" "full mW" "two mW" "idle/full" "two/full"]
set totals [lmap run $runs {tcl::mathop::+ {*}[lmap level $levels {cells_total $run level $level}]}]
ratio_row "all cells" {*}$totals
foreach level $levels {
    ratio_row $level {*}[lmap run $runs {cells_total $run level $level}]
}

say ""
say "By block"
foreach level $levels {
    set blocks [expr {$level eq "top" ? [concat [lsort $top_blocks] glue] : [concat $line_blocks other]}]
    foreach block $blocks {
        ratio_row "$level $block" {*}[lmap run $runs {cells_total $run block $level $block}]
    }
}

say ""
say "By clock branch, each without the branches below it"
foreach row $branch_rows {
    lassign $row branch depth
    ratio_row "[string repeat {  } $depth]$branch" {*}[lmap run $runs {branch_total $run $branch}]
}

say ""
say "By class (the trunk holds a register's internal power alone)"
foreach group $class_group_names {
    foreach class $classes {
        if {[value [lindex $runs 0] class_count $group $class] > 0} {
            ratio_row "$group: [dict get $class_labels $class]" {*}[lmap run $runs {value $run class $group $class}]
        }
    }
    ratio_row "$group: sum of classes" {*}[lmap run $runs {class_sum $run $group}]
}

close $report
