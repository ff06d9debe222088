# SUPPLY TAPS
# Each rail is fed only at six TopMetal2 taps: three on its northmost stripe along the
# north edge and three on its southmost stripe along the south edge, at a sixth, a half
# and five sixths of the width. The taps are the rail's pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set half_length [expr {round(10.0 * $dbu)}]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set stripes {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                lappend stripes $wire
            }
        }
    }
    if {![llength $stripes]} {
        utl::error FLW 961 "$net_name has no TopMetal2 stripe"
    }
    set by_height [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $stripes]
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    foreach stripe [list [lindex $by_height end] [lindex $by_height 0]] {
        foreach fraction {1 3 5} {
            set x [expr {[$die xMin] + $fraction * [$die dx] / 6}]
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $layer [expr {$x - $half_length}] [$stripe yMin] [expr {$x + $half_length}] [$stripe yMax]
            $pin setPlacementStatus FIRM
        }
    }
    puts "Taps of $net_name on TopMetal2 at y [expr {double([[lindex $by_height 0] yMin]) / $dbu}] and [expr {double([[lindex $by_height end] yMax]) / $dbu}] um"
}
