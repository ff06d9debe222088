# SETUP AND HOLD ARCS WITH THE DERATES
# write_timing_model sets the constraints' derates aside while it times the
# view (OpenSTA's MakeTimingModel::saveSdc), so its setup and hold arcs from
# the inputs hold no on-chip variation. A level that reads the view derates
# the cell and net delays of its own paths and the view's delay arcs, but not
# its check arcs, so each of them reads 5% of the data path and of the clock
# insertion too short. On run L29 the setup arc from rst_n read 2.376 ns where
# the path into the bank A SRAM's enable needs 2.641 ns, and the unit's
# sign-off passed a path that flat timing missed by 0.045 ns.
#
# These procedures time each input again with the derates, in the way that
# the writer does (data arrival from the input at 0, less the clock's delay to
# the check's clock pin, plus the check's own margin), and set every check arc
# of the view to the larger of the two figures.

# Reading the constraints without their port delays. Sign-off's constraint
# helpers refuse to replace an input delay given by reference pin, and the
# view's arcs are timed from each input alone, as write_timing_model does after
# it sets the port delays aside.
proc read_sdc_without_port_delays {sdc} {
    rename ::set_input_delay ::set_input_delay_kept
    rename ::set_output_delay ::set_output_delay_kept
    proc ::set_input_delay {args} {}
    proc ::set_output_delay {args} {}
    set failed [catch {read_sdc $sdc} message options]
    rename ::set_input_delay {}
    rename ::set_output_delay {}
    rename ::set_input_delay_kept ::set_input_delay
    rename ::set_output_delay_kept ::set_output_delay
    if {$failed} {
        return -options $options $message
    }
}

# Returns a dict of {port clock_port timing_type rise|fall} to the margin in
# seconds, for every input that reaches a check, timed with the derates.
proc derated_check_margins {} {
    set margins {}
    set clocks [all_clocks]
    set clock_port_names {}
    foreach clock $clocks {
        foreach source [get_property $clock sources] {
            lappend clock_port_names [get_full_name $source]
        }
    }
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_port_names} {
            continue
        }
        # Each clock launches the input in turn, and only its own checks count:
        # a path launched at another clock's edge counts from that edge, and
        # rst_n's path from a tck edge into clk_core read 8,160 ns (views of
        # run T32).
        foreach clock $clocks {
            set clock_name [get_property $clock name]
            set_input_delay 0.0 -clock $clock $port
            foreach input_edge {rise fall} {
                foreach path_delay {max min} {
                    set kind [expr {$path_delay eq "max" ? "setup" : "hold"}]
                    foreach end [find_timing_paths -${input_edge}_from $port -path_delay $path_delay \
                                     -group_path_count 20 -endpoint_path_count 1] {
                        # A bound set by set_max_delay (trst_n into its core
                        # synchronizer) counts as the check it replaces, as
                        # the writer counts it.
                        if {[$end is_output_delay]
                            || !([$end is_check] || [$end is_gated_clock] || [$end is_path_delay])} {
                            continue
                        }
                        set target [$end target_clk]
                        if {$target eq "NULL" || [get_property $target name] ne $clock_name} {
                            continue
                        }
                        set clock_port [get_full_name [lindex [get_property $target sources] 0]]
                        set edge [[$end target_clk_edge] transition]
                        set type [dict get {rise rising fall falling ^ rising v falling} $edge]
                        if {$path_delay eq "max"} {
                            set margin [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
                        } else {
                            set margin [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
                        }
                        set key [list $name $clock_port ${kind}_$type $input_edge]
                        if {![dict exists $margins $key] || [dict get $margins $key] < $margin} {
                            dict set margins $key $margin
                        }
                    }
                }
            }
            unset_input_delay -clock $clock $port
        }
    }
    return $margins
}

# Sets each setup and hold arc of the Liberty text to the larger of its own
# figure and the derated one. An arc without a derated figure stops the view:
# the two timings would then disagree on which paths there are.
proc apply_check_margins {text margins} {
    set scale [expr {1.0 / [sta::time_ui_sta 1.0]}]
    set output {}
    set pin ""
    set related ""
    set type ""
    set constraint ""
    set raised 0
    set kept 0
    set worst_gain 0.0
    set worst_arc ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*([a-z_]+)} $line -> type]} {
        } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> constraint]} {
        } elseif {[regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]
                  && [regexp {^(setup|hold)_(rising|falling)$} $type]} {
            set key [list $pin $related $type $constraint]
            if {![dict exists $margins $key]} {
                error "the view's $type arc from $pin ($constraint) to $related has no derated figure"
            }
            set derated [expr {[dict get $margins $key] * $scale}]
            if {$derated > $value} {
                if {$derated - $value > $worst_gain} {
                    set worst_gain [expr {$derated - $value}]
                    set worst_arc "$pin $constraint $type"
                }
                set line [format "%s%.5f%s" $head $derated $tail]
                incr raised
            } else {
                incr kept
            }
        }
        lappend output $line
    }
    utl::info FLW 960 [format "%d check arcs raised to their derated figure (most %.3f ns, %s), %d kept" \
        $raised $worst_gain $worst_arc $kept]
    return [join $output "\n"]
}
