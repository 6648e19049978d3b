foreach lib $::env(ARC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(ARC_NETLIST)
link_design $::env(ARC_DESIGN)
read_spef $::env(ARC_SPEF)

# CONSTRAINTS
# The mode SDC as sign-off reads it, with its driving cells and loads, once
# the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(ARC_SDC)
set_propagated_clock [all_clocks]

# ARC
# The delay from the input pin to the output pin on the worst path of each
# input edge, so the driving cell's own delay is left out as the model leaves
# it out. The input transition and the external load are those that the
# model's tables must be read at.
set from [get_ports $::env(ARC_FROM)]
set to [get_ports $::env(ARC_TO)]
if {[llength $from] != 1 || [llength $to] != 1} {
    error "no single port $::env(ARC_FROM) or $::env(ARC_TO)"
}
set table_name $::env(ARC_TABLE)
set table [open $table_name.tmp w]
puts $table "load\t[sta::capacitance_sta_ui [sta::port_ext_pin_cap $to max]]"
foreach edge {rise fall} {
    puts $table "transition_$edge\t[get_property $from slew_max_$edge]"
    set paths [find_timing_paths -${edge}_from $from -to $to -path_delay max]
    if {[llength $paths] != 1} {
        error "[llength $paths] paths from $::env(ARC_FROM) $edge to $::env(ARC_TO)"
    }
    set points [get_property [lindex $paths 0] points]
    set first [lindex $points 0]
    set last [lindex $points end]
    if {[get_full_name [get_property $first pin]] ne $::env(ARC_FROM)
            || [get_full_name [get_property $last pin]] ne $::env(ARC_TO)} {
        error "the $edge path does not run from pin to pin"
    }
    puts $table "arc_$edge\t[expr {[get_property $last arrival] - [get_property $first arrival]}]"
    report_checks -${edge}_from $from -to $to -path_delay max -fields {slew cap input_pins} -digits 3
}
close $table
file rename -force $table_name.tmp $table_name
