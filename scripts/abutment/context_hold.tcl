foreach lib $::env(CONTEXT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(CONTEXT_NETLISTS) {
    read_verilog $netlist
}

# DESIGN AND PARASITICS
# In the pair each instance reads its own extraction, and the nets that cross
# the boundary are read again with both halves joined at the pin. A net from a
# port of the pair into one instance is read whole only on request, since the
# abutment check reads it with -path alone.
if {$::env(CONTEXT_VIEW) eq "alone"} {
    link_design kangaroo_csi
    read_spef $::env(CONTEXT_SPEF)
    set instances {{}}
} else {
    link_design kangaroo_csi_pair
    foreach instance {west east} {
        read_spef -path $instance $::env(CONTEXT_SPEF)
    }
    read_spef $::env(CONTEXT_JOINED_SPEF)
    if {$::env(CONTEXT_PORT_SPEF) ne ""} {
        read_spef $::env(CONTEXT_PORT_SPEF)
    }
    set instances {west east}
}

# CONSTRAINTS
# The mode SDC counts the port budgets from the mean register arrival, which
# it measures only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(CONTEXT_SDC)
set_propagated_clock [all_clocks]

# LAUNCH POINTS
set register_clocks [all_registers -clock_pins]
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set memory_clocks [get_pins -of_objects $memories -filter "name == clk"]
if {[llength $register_clocks] == 0 || [llength $memory_clocks] == 0} {
    error "no registers or memories to launch from"
}

proc inside {instance objects} {
    if {$instance eq ""} {
        return $objects
    }
    set found {}
    foreach object $objects {
        if {[string match $instance/* [get_full_name $object]]} {
            lappend found $object
        }
    }
    return $found
}

proc endpoint_kind {pin} {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
        return memory
    }
    return register
}

# Output ports are left out, and so are endpoints of the other instance.
proc write_worst {table kind instance paths} {
    set count 0
    foreach path $paths {
        set endpoint [get_property $path endpoint]
        if {[$endpoint is_top_level_port]} continue
        set name [get_full_name $endpoint]
        if {$instance ne "" && ![string match $instance/* $name]} continue
        set row_kind [expr {$kind eq "port" ? "port" : [endpoint_kind $endpoint]}]
        set start [get_full_name [get_property $path startpoint]]
        puts $table [join [list $row_kind $name [get_property $path slack] $start] \t]
        incr count
    }
    return $count
}

set table_name $::env(CONTEXT_ENDPOINTS)
set table [open $table_name.tmp w]

# PATHS INSIDE AN INSTANCE
# The worst hold path into each endpoint from a register or memory of the
# same instance.
foreach instance $instances {
    set launch [concat [inside $instance $register_clocks] [inside $instance $memory_clocks]]
    set paths [find_timing_paths -path_delay min -from $launch -group_path_count 10000000 -endpoint_path_count 1]
    set count [write_worst $table inside $instance $paths]
    puts "inside [expr {$instance eq "" ? "the macro" : $instance}]: $count endpoints"
}

# PORT PATHS
# The worst hold path into each endpoint through an input of its instance. In
# the pair the east instance's chain inputs come from the west instance's
# registers and the rest from ports of the pair.
if {$::env(CONTEXT_VIEW) eq "alone"} {
    set paths [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -group_path_count 10000000 -endpoint_path_count 1]
    set count [write_worst $table port {} $paths]
} else {
    set count 0
    foreach instance $instances {
        set inputs {}
        foreach pin [get_pins $instance/* -filter "direction == input"] {
            if {[get_full_name $pin] ne "$instance/clk"} {
                lappend inputs $pin
            }
        }
        set paths [find_timing_paths -path_delay min -through $inputs -group_path_count 10000000 -endpoint_path_count 1]
        incr count [write_worst $table port $instance $paths]
    }
}
puts "ports: $count endpoints"
close $table
file rename -force $table_name.tmp $table_name

report_checks -path_delay min -from $register_clocks -format full_clock_expanded -digits 1
report_checks -path_delay min -from $memory_clocks -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
