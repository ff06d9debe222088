source [file join [file dirname [info script]] plan.tcl]

# PINS
# Tones enter at the west end of the north band and leave at its east end; the
# receive tap, TAP, test pins, reset and clock are on the south edge, the clock at
# its middle. Pins stand on tracks at a pitch of a few tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc bus {block base} {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^$base\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    if {![llength $bits]} {
        utl::error FLW 951 "Port $base is missing"
    }
    lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}
}

proc expand {block names} {
    set pins {}
    foreach name $names {
        if {[$block findBTerm $name] ne "NULL"} {
            lappend pins $name
        } else {
            lappend pins {*}[bus $block $name]
        }
    }
    return $pins
}

# Places pins along one edge (at x for the west and east edges) from a centre point
# outwards, at a pitch of whole tracks; the pin at index centre_index takes the centre.
proc place_edge {pins edge x layer centre pitch centre_index} {
    set index 0
    foreach pin $pins {
        set offset [expr {($index - $centre_index) * $pitch}]
        if {$edge in {west east}} {
            set location [list $x [expr {$centre + $offset}]]
            set size {1.0 0.24}
        } else {
            set location [list [expr {$centre + $offset}] 0]
            set size {0.24 1.0}
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# North band centre, under the partitions
set line [[ord::get_db] findMaster $line_master_name]
set band_centre [expr {double([$core yMax] - [$line getHeight]) / $dbu - $north_band / 2}]
set band_centre [expr {round($band_centre / 0.42) * 0.42}]

# West: tone input, bit 0 lowest
set west [expand $block {west_ready west_valid west_first west_cfg west_data}]
place_edge $west west [expr {double([$die xMin]) / $dbu}] Metal3 $band_centre 1.26 [expr {[llength $west] / 2}]

# East: tone output, bit 0 lowest
set east [expand $block {east_ready east_valid east_first east_data}]
place_edge $east east [expr {double([$die xMax]) / $dbu}] Metal3 $band_centre 1.26 [expr {[llength $east] / 2}]

# South: test and receive tap to the west of the clock, reset, TAP and scan outputs to the east
set west_of_clock [expand $block {scan_en test_mode scan_in rx_valid rx_first rx_quiet rx_data}]
set east_of_clock [expand $block {rst_n tck tms tdi trst_n tdo scan_out}]
set south [concat $west_of_clock clk_core $east_of_clock]
set middle [expr {round(double([$die xMin] + [$die xMax]) / 2 / $dbu / 0.48) * 0.48}]
place_edge $south south 0 Metal4 $middle 2.4 [llength $west_of_clock]

set placed [llength [concat $west $east $south]]
if {$placed != [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]} {
    utl::error FLW 952 "Pin order covers $placed of the signal ports"
}

# East pin order, a deliverable for the IFFT side
set order [open $::env(REPORTS_DIR)/east_pins.txt w]
foreach pin $east {
    set bterm [$block findBTerm $pin]
    lassign [$bterm getFirstPinLocation] found x y
    puts $order [format "%-16s east Metal3 %9.3f" $pin [expr {double($y) / $dbu}]]
}
close $order

# SCAN FLOPS
# scan_replace crashes once the power grid is built, so the flops are swapped here.
scan_replace

# Constraints on the swapped flops
# scan_replace puts a new instance in place of each flop, and an exception that named
# one loses its endpoints and then covers every path of its clock. The exceptions are
# removed and the constraints read again.
foreach clock [all_clocks] {
    sta::unset_path_exceptions -setup -hold -from $clock
}
read_sdc $::env(CONSTRAINTS)
