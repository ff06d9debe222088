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
        regexp {max_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([0-9.]+)"\)} $group -> insertion
        puts "Clock insertion at $port_name, max rise: $insertion ns"
    }
}
set channel [open $view w]
puts -nonewline $channel $text
close $channel
