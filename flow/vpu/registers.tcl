source [file join [file dirname [info script]] plan.tcl]

source [file join [file dirname [info script]] .. read_registers.tcl]

# GATE-ENABLE REGISTERS
# The registers that drive a partition's gate-enable inputs, and the gate between
# them and the pin, are fixed in the rows just south of that pin. The enable then
# crosses only a few microns of wire inside its 2.5 ns.
set gate_pins {tone_in_valid row_in_valid}
set placed 0
foreach line [$block getInsts] {
    if {[[$line getMaster] getName] ne $line_master_name} {
        continue
    }
    set line_south [[$line getBBox] yMin]
    set first_row 3
    foreach pin_name $gate_pins {
        set iterm [$line findITerm $pin_name]
        lassign [$iterm getAvgXY] found pin_x pin_y

        # The driver, and the registers behind it where it is a gate
        set cells {}
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set cell [$driver getInst]
            lappend cells $cell
            if {[[$cell getMaster] isSequential]} {
                continue
            }
            foreach input [$cell getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                    continue
                }
                foreach source [[$input getNet] getITerms] {
                    if {[$source isOutputSignal] && [[[$source getInst] getMaster] isSequential]} {
                        lappend cells [$source getInst]
                    }
                }
            }
        }
        if {![llength $cells] || ![[[lindex $cells end] getMaster] isSequential]} {
            utl::error FLW 942 "No register drives [$line getName]/$pin_name"
        }

        # One row each, south of the keep-out, centred on the pin. The pins are a
        # few microns apart, so each one's cells take rows of their own.
        set y [expr {$line_south - $keepout_dbu - $first_row * $row_step}]
        set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_step) * $row_step}]
        foreach cell $cells {
            set width [[$cell getMaster] getWidth]
            set x [expr {round($pin_x) - $width / 2}]
            set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
            $cell setOrient [row_orient $block $y]
            $cell setLocation $x $y
            $cell setPlacementStatus FIRM
            set y [expr {$y - $row_step}]
            incr placed
        }
        incr first_row [expr {[llength $cells] + 1}]
    }
}
puts "Gate-enable registers and gates beside the partitions' pins: $placed"

# REGIONS BY DATA FLOW
# The receive tap, the detectors, the TAP and the MBIST controller form one
# region at the middle of the south band, beside their pins. Left free, the top's cells spread over the whole 4.2 mm band at about 10%
# utilization, and the control nets grew long (run T13). A second region for the
# sequencer, the decoder and the TAP link at the middle of the north band
# overflowed global routing at its west edge, where the tone, row and copy buses
# pass between the staging SRAMs (run T18). Other cells may stand inside the
# region.
# The reset synchronizer stands at the centre of the north band, between the
# partitions' reset pins, and not beside its own pin: from the south band its
# output took 1.85 ns across the die to the partitions, and with the derated
# views every route of run T27 missed setup there (down to -0.264 ns into
# u_line1's rst_n). Its input is asynchronous, bounded to one period.
set sram_south [$core yMax]
set sram_north [$core yMin]
set line_south [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master_name} {
        set sram_south [expr {min($sram_south, [[$inst getBBox] yMin])}]
        set sram_north [expr {max($sram_north, [[$inst getBBox] yMax])}]
    } elseif {[[$inst getMaster] isBlock]} {
        set line_south [expr {min($line_south, [[$inst getBBox] yMin])}]
    }
}
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set margin_dbu [expr {round(20.0 * $dbu)}]
set regions [dict create \
    south [list 700.0 [$core yMin] [expr {$sram_south - $margin_dbu}] {u_rx u_tap u_mbist}] \
    reset [list 60.0 [expr {$sram_north + $margin_dbu}] [expr {$line_south - $margin_dbu}] {u_rst_sync}]]
dict for {name spec} $regions {
    lassign $spec half_width bottom top prefixes
    set half [expr {round($half_width * $dbu)}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$centre - $half}] $bottom [expr {$centre + $half}] $top
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        foreach prefix $prefixes {
            if {[string match "$prefix\[./\]*" [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {!$count} {
        utl::error FLW 943 "No instance for region $name"
    }
    puts [format "Region %s: %d instances in %.0f x %.0f um" $name $count [expr {2 * $half_width}] \
        [expr {double($top - $bottom) / $dbu}]]
}
