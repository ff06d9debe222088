# TIMING VIEW AT ONE CORNER
# One corner a session: with several corners loaded, every view gets the slow
# corner's clock-to-output.
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
source [file dirname [info script]]/read_final.tcl
set name $::env(VIEW_NAME)
set corner $::env(VIEW_CORNER)

# PARASITICS
set channel [open $::env(VIEW_SPEF)]
set head [read $channel 1000]
close $channel
if {![regexp "\\*DESIGN \"$name\"" $head]} {
    error "$::env(VIEW_SPEF) is no extraction of $name"
}

# The sign-off SPEF names its hierarchy with |, so the flat names that hold a
# slash are read as they stand.
sta::set_path_divider |
read_spef $::env(VIEW_SPEF)
sta::set_path_divider /

# Only drivers without a load (dummy clock loads, unused outputs) may lack parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated 0
foreach line [split $report \n] {
    if {![regexp {^ (\S+)$} $line -> pin_name]} continue
    set term [$block findITerm $pin_name]
    if {$term eq "NULL"} {
        set term [$block findBTerm $pin_name]
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] + [llength [$net getITerms]] > 1} {
        error "$pin_name drives a load and has no parasitics in $::env(VIEW_SPEF)"
    }
    incr unannotated
}
puts "Parasitics: $unannotated unloaded drivers without them, every loaded one annotated"

# CONSTRAINTS
# The views are written in no single mode, so they keep the scan arcs. The
# constraints' driver on every input would count into each arc and into the
# clock's insertion, so set_driving_cell is skipped while they are read.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(VPU_VIEWS) 1
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] .. .. flow check_arcs.tcl]
read_sdc_without_port_delays $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
set_propagated_clock [all_clocks]

set read_back $::env(VIEW_WORK)/${name}_${corner}_liberty.sdc
write_sdc -no_timestamp $read_back
set channel [open $read_back]
set text [read $channel]
close $channel
if {[string first set_driving_cell $text] >= 0} {
    error "the constraints in $read_back still set a driving cell"
}

# LIBERTY
set view $::env(VIEW_LIB)
write_timing_model -library_name ${name}_$corner -cell_name $name $view

# The writer leaves the area without its semicolon, and its setup and hold arcs
# without the derates (flow/check_arcs.tcl).
set margins [derated_check_margins]
set channel [open $view]
set text [apply_check_margins [read $channel] $margins]
close $channel
regsub {(\n\s+area : [0-9.]+) *\n} $text "\\1 ;\n" text
regsub {comment\s+: "";} $text "comment : \"Written by scripts/views/liberty.tcl from 6_final.odb of run $::env(VIEW_RUN) with the sign-off SPEF at $corner\";" text

# CLOCK INSERTION WITH THE PARTITIONS' OWN TREES
# The writer gives each clock tree path the network delay of the path to the
# latest or earliest sink, without the insertion inside a macro: on T32 the
# unit's max at clk_core read 2.40 ns, the delay to u_line2's clock pin, where
# the registers behind that pin come 2.73 ns later. Each clock tree path is set
# to the latency that report_clock_latency gives with the macros' internal
# latency, with the derates set aside as the writer sets them.
unset_timing_derate
set latencies {}
foreach clock [all_clocks] {
    set clock_name [get_property $clock name]
    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -clock $clock -digits 5
    set report [sta::redirect_string_end]
    set pair ""
    foreach line [split $report \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source_rf end_rf]} {
            set pair [list $source_rf $end_rf]
        } elseif {$pair ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> low high]} {
            dict set latencies $clock_name {*}$pair min $low
            dict set latencies $clock_name {*}$pair max $high
            set pair ""
        }
    }
    if {![dict exists $latencies $clock_name]} {
        error "report_clock_latency gave no latency for $clock_name"
    }
}

proc set_clock_tree_paths {text port_name clock_latencies} {
    set output {}
    set in_port 0
    set sense ""
    set type ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set in_port [expr {$pin eq $port_name}]
        } elseif {[regexp {^\s*timing_sense\s*:\s*([a-z_]+)} $line -> sense]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*([a-z_]+)} $line -> type]} {
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> end_rf]} {
        } elseif {$in_port && [regexp {^(min|max)_clock_tree_path$} $type -> min_max]
                  && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
            set source_rf [expr {$sense eq "negative_unate" ? ($end_rf eq "rise" ? "fall" : "rise") : $end_rf}]
            if {![dict exists $clock_latencies $source_rf $end_rf $min_max]} {
                error "no $min_max latency $source_rf -> $end_rf for $port_name"
            }
            set line [format "%s%.5f%s" $head [dict get $clock_latencies $source_rf $end_rf $min_max] $tail]
        }
        lappend output $line
    }
    return [join $output "\n"]
}

# Clock insertion on every clock port
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port_name [get_full_name $source]
        set start [string first "pin(\"$port_name\")" $text]
        set end [string first "pin(" $text [expr {$start + 1}]]
        if {$end < 0} {
            set end end
        }
        set group [string range $text $start $end]
        if {$start < 0 || ![string match *min_clock_tree_path* $group] || ![string match *max_clock_tree_path* $group]} {
            error "$view has no clock insertion on $port_name"
        }
        regexp {max_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([0-9.]+)"\)} $group -> written
        set text [set_clock_tree_paths $text $port_name [dict get $latencies [get_property $clock name]]]
        set start [string first "pin(\"$port_name\")" $text]
        set group [string range $text $start [expr {$start + [string length $group]}]]
        regexp {max_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([0-9.]+)"\)} $group -> insertion
        puts "Clock insertion at $port_name, max rise: $insertion ns (the writer's $written ns)"
    }
}
set channel [open $view w]
puts -nonewline $channel $text
close $channel
