# TIMING VIEW AND ABSTRACT
# One corner a session: with several corners loaded, every view gets the slow
# corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "3_6_place_repair_timing"}]
read_db $::env(RESULTS_DIR)/$source.odb
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl

# The views are written in no single mode, so they keep the scan arcs, and with no
# driver on the ports, which would count into every arc.
set ::env(VPU_VIEWS) 1
set built [string match {[4-6]_*} $source]
if {$built} {
    set ::clock_tree_built 1
}
# The port delays are left out: the writer sets them aside, and the check arcs
# are timed from each input alone (check_arcs.tcl).
source [file join [file dirname [info script]] check_arcs.tcl]
read_sdc_without_port_delays $::env(SDC_FILE)
if {$built} {
    set_propagated_clock [all_clocks]
}

# Parasitics
# The routed partition's extraction with the kit's rules is read with sign-off's
# scaling for the view's corner; before routing the wires are estimated from
# placement.
if {[string match 6_* $source]} {
    source [file join [file dirname [info script]] extraction.tcl]
    read_corner_parasitics $::env(RESULTS_DIR)/6_final.spef $corner
} else {
    estimate_parasitics -placement
}

set views $::env(VIEW_DIR)
file mkdir $views
set view $views/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $view

# Setup and hold arcs with the derates (check_arcs.tcl)
set margins [derated_check_margins]
set file [open $view]
set text [read $file]
close $file
set file [open $view w]
puts -nonewline $file [apply_check_margins $text $margins]
close $file

# CLOCK INSERTION
# Before the clock tree the gated clock nets are unbuffered, and the model's clock
# insertion (min and max clock_tree_path, several ns) means nothing; at the top it
# turned the partition's outputs 3.6 ns early. Views of a placed database without a
# tree leave those arcs out, so the top sees the registers at the clock pin.
if {!$built} {
    set file [open $view]
    set text [read $file]
    close $file
    set kept ""
    set start 0
    while {[set open [string first "timing() \{" $text $start]] >= 0} {
        set depth 0
        for {set end $open} {$end < [string length $text]} {incr end} {
            set char [string index $text $end]
            if {$char eq "\{"} {
                incr depth
            } elseif {$char eq "\}" && [incr depth -1] == 0} {
                break
            }
        }
        set group [string range $text $open $end]
        append kept [string range $text $start [expr {$open - 1}]]
        if {![string match *clock_tree_path* $group]} {
            append kept $group
        }
        set start [expr {$end + 1}]
    }
    append kept [string range $text $start end]
    set file [open $view w]
    puts -nonewline $file $kept
    close $file
}
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef

# REGISTER CLOCK LATENCY
# The mean clock arrival over the registers after the clock pin, with the clock
# driven as the partition's constraints drive it at sign-off: the port budgets
# count from the register nearest this mean, and the top's tree puts its own
# registers there (balance_registers.tcl). Measured after the views are
# written, since the driver would count into their arcs.
if {$built} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports clk_core]
    lassign [::clock_arrival::measure clk_core] name pins means
    # one corner is loaded
    if {[dict size $means] != 1} {
        error "register clock arrival at [dict size $means] corners, one expected"
    }
    set port [::clock_arrival::at_vertex [lindex [[sta::find_pin clk_core] vertices] 0] rise]
    if {[dict size [dict get $port clk_core]] != 1} {
        error "no single clock arrival at the clk_core port"
    }
    set latency [expr {[lindex $means 1] - [lindex [dict get $port clk_core] 1]}]
    set file [open $views/$::env(DESIGN_NAME)_$corner.latency w]
    puts $file [format "%.4f" [sta::time_sta_ui $latency]]
    close $file
    utl::info FLW 949 [format "registers' mean clock arrival %.3f ns after the clock pin" [sta::time_sta_ui $latency]]
}
