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
    set east_spef $::env(PAIR_SPEF)
    if {[info exists ::env(PAIR_EAST_SPEF)] && $::env(PAIR_EAST_SPEF) ne ""} {
        set east_spef $::env(PAIR_EAST_SPEF)
    }
    foreach instance {west east} spef [list $::env(PAIR_SPEF) $east_spef] {
        read_spef -path $instance $spef
    }
    read_spef $::env(PAIR_JOINED_SPEF)
}

# CONSTRAINTS
# The hand-off SDC as the integrator reads it. The models hold the derates
# already, so only the flat netlists take the derate lines of the mode SDC.
read_sdc $::env(PAIR_SDC)
set_propagated_clock [all_clocks]
if {$::env(PAIR_VIEW) eq "flat"} {
    set mode_sdc [open $::env(PAIR_MODE_SDC)]
    foreach line [split [read $mode_sdc] \n] {
        if {[string match "set_timing_derate *" $line]} {
            eval $line
        }
    }
    close $mode_sdc
}

# CHAIN PATHS
# The worst setup and hold path into each chain input of the east instance.
if {$::env(PAIR_SLACKS) ne ""} {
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
}

# PORT BUDGETS
# The worst setup and hold path from the pair's inputs and to its outputs,
# which the hand-off SDC constrains at the east instance and the chain ends.
set budgets [open $::env(PAIR_BUDGETS) w]
foreach {kind ports} [list inputs [all_inputs -no_clocks] outputs [all_outputs]] {
    foreach side {max min} {
        set option [expr {$kind eq "inputs" ? "-from" : "-to"}]
        set worst none
        foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "none" || $slack < $worst} {
                set worst $slack
            }
        }
        puts $budgets "${kind}_$side\t$worst"
    }
}

# CLOCK ARRIVAL
# The mean register arrival after the edge at the clk port, measured on the
# flat netlists by the procedure that the block's budgets count from. The
# hand-off delays must be the budgets moved by it.
if {$::env(PAIR_VIEW) eq "flat"} {
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    puts $budgets "arrival_ps\t[mean_clock_arrival clk]"
}
close $budgets

report_checks -through [get_pins east/chain_in_*] -path_delay max -format full_clock_expanded -digits 1
report_checks -through [get_pins east/chain_in_*] -path_delay min -format full_clock_expanded -digits 1
foreach side {max min} {
    report_checks -from [all_inputs -no_clocks] -path_delay $side -format full_clock_expanded -digits 1
    report_checks -to [all_outputs] -path_delay $side -format full_clock_expanded -digits 1
}
