set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]
set centre_x   [expr {($die_left + $die_right) / 2}]

# CHAIN
# Inputs on the west edge and outputs on the east edge, bit for bit on the
# same layer and track, so that abutted instances join straight across.
# Even positions take M4 and odd ones M6, over the southern half.
set chain_bits {}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend chain_bits "data\[$bit\]"
}
lappend chain_bits valid last
for {set bit 0} {$bit < 4} {incr bit} {
    lappend chain_bits "tag\[$bit\]"
}

set chain_low  [expr {$die_bottom + 3.0}]
set chain_high [expr {($die_bottom + $die_top) / 2 - 1.0}]
set chain_step [expr {($chain_high - $chain_low) / ([llength $chain_bits] - 1)}]
set track_offset {M4 0.012 M6 0.016}
set track_pitch  {M4 0.048 M6 0.064}

set position 0
foreach bit $chain_bits {
    set layer [expr {$position % 2 ? "M6" : "M4"}]
    set offset [dict get $track_offset $layer]
    set pitch [dict get $track_pitch $layer]
    set y [expr {$chain_low + $position * $chain_step}]
    set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name chain_in_$bit -layer $layer -location [list $die_left $y] -force_to_die_boundary
    place_pin -pin_name chain_out_$bit -layer $layer -location [list $die_right $y] -force_to_die_boundary
    incr position
}

# REPORT STREAM
# North centre, in the gap between the intermediate and atom memories.
set report_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend report_pins "rpt_tdata\[$bit\]"
}
lappend report_pins rpt_tvalid rpt_tlast rpt_tready

set report_step 0.48
set x [expr {$centre_x - ([llength $report_pins] - 1) * $report_step / 2}]
foreach pin $report_pins {
    place_pin -pin_name $pin -layer M5 -location [list $x $die_top] -force_to_die_boundary
    set x [expr {$x + $report_step}]
}

# CLOCK, RESET AND TEST
# clk sits at the south centre with the static and test inputs to its west
# and the scan outputs to its east.
set south_step 0.96
place_pin -pin_name clk -layer M5 -location [list $centre_x $die_bottom] -force_to_die_boundary

set west_pins {scan_en test_mode rst_n instance_id[0] instance_id[1]}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend west_pins "scan_in\[$chain\]"
}
set x $centre_x
foreach pin $west_pins {
    set x [expr {$x - $south_step}]
    place_pin -pin_name $pin -layer M5 -location [list $x $die_bottom] -force_to_die_boundary
}

set x $centre_x
for {set chain 0} {$chain < 8} {incr chain} {
    set x [expr {$x + $south_step}]
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list $x $die_bottom] -force_to_die_boundary
}
