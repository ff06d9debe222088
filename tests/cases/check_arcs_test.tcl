# Test of flow/check_arcs.tcl's Liberty rewrite (run by `make test-check-arcs`
# in OpenROAD): every check arc takes the larger of its own figure and the
# derated one, and an arc without a derated figure stops the view.
source [file join [file dirname [info script]] .. .. flow check_arcs.tcl]
set file [open [file join [file dirname [info script]] check_arcs_view.lib]]
set text [read $file]
close $file

# Times in ns, as after reading the kit's Liberty, and margins in seconds, as
# derated_check_margins gives them
set_cmd_units -time ns
set margins {}
foreach {type edge value} {hold_rising rise 1.05e-9 hold_rising fall 1.0e-9
                           setup_rising rise 2.25e-9 setup_rising fall 2.0e-9} {
    dict set margins [list d_in clk $type $edge] $value
}
set result [apply_check_margins $text $margins]
set found [regexp -all -inline {values\("([0-9.]+)"\)} $result]
set values [lmap {all value} $found {set value}]
set expected {1.05000 1.10000 2.25000 2.10000}
if {$values ne $expected} {
    puts "FAIL: check arcs $values, expected $expected"
    exit 1
}

# A missing figure must stop the rewrite.
dict unset margins [list d_in clk setup_rising fall]
if {![catch {apply_check_margins $text $margins} message]} {
    puts "FAIL: an arc without a derated figure was accepted"
    exit 1
}
if {![string match "*no derated figure*" $message]} {
    puts "FAIL: unexpected error: $message"
    exit 1
}
puts "PASS: check arcs raised to the derated figures, and an arc without one stops the view"
