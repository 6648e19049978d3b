foreach lib $::env(PAIR_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(PAIR_NETLISTS) {
    read_verilog $netlist
}
link_design kangaroo_csi_pair

# PARASITICS
# Each instance reads its own extraction. The nets that cross the boundary
# are then read again, both halves joined at the pin, since each file holds
# only its own half and the timer would drop the other.
if {$::env(PAIR_SPEF) ne ""} {
    foreach instance {west east} {
        read_spef -path $instance $::env(PAIR_SPEF)
    }
    read_spef $::env(PAIR_JOINED_SPEF)
}

# CONSTRAINTS
read_sdc scripts/abutment/pair.sdc
# The models were written with the derates of the views SDC and hold them
# already, so only the flat netlists take those lines here.
if {$::env(PAIR_VIEW) eq "flat"} {
    set views_sdc [open constraints/kangaroo_csi_views.sdc]
    foreach line [split [read $views_sdc] \n] {
        if {[string match "set_timing_derate *" $line]} {
            eval $line
        }
    }
    close $views_sdc
}

# CHAIN PATHS
# The worst setup and hold path into each chain input of the east instance.
set slacks [open $::env(PAIR_SLACKS) w]
foreach pin [get_pins east/chain_in_*] {
    set row [list [get_full_name $pin]]
    foreach side {max min} {
        set path [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
        lappend row [expr {[llength $path] ? [get_property $path slack] : "none"}]
    }
    puts $slacks [join $row \t]
}
close $slacks

report_checks -through [get_pins east/chain_in_*] -path_delay max -format full_clock_expanded -digits 1
report_checks -through [get_pins east/chain_in_*] -path_delay min -format full_clock_expanded -digits 1
