foreach lib $::env(CONES_LIBS) {
    read_liberty $lib
}
if {$::env(CONES_DEF) ne ""} {
    foreach lef $::env(CONES_LEFS) {
        read_lef $lef
    }
    read_def $::env(CONES_DEF)
} else {
    read_verilog $::env(CONES_NETLIST)
    link_design $::env(CONES_TOP)
}

# MEMORIES
set memories 0
foreach instance [get_cells -hierarchical *] {
    set lib_cell [get_lib_cells -quiet -of_objects $instance]
    if {$lib_cell ne "" && [get_property $lib_cell is_memory]} {
        incr memories
    }
}

# FAN-IN OF EACH OUTPUT
# The walk goes back through every delay arc of the combinational cells and
# ends at clock pins, so a memory is met only where its read data reaches
# the port without a register in between.
set outputs 0
set reached 0
set misses 0
foreach port [all_outputs] {
    incr outputs
    foreach instance [get_fanin -to $port -flat -only_cells -trace_arcs all] {
        set name [get_full_name $instance]
        if {$name eq ""} {
            continue
        }
        incr reached
        set lib_cell [get_lib_cells -quiet -of_objects $instance]
        if {$lib_cell eq ""} {
            puts "miss: [get_full_name $port] is reached from $name, which has no timing view"
            incr misses
        } elseif {[get_property $lib_cell is_memory]} {
            puts "miss: [get_full_name $port] is reached from memory $name ([get_name $lib_cell]) without a register between"
            incr misses
        }
    }
}

set figures "outputs=$outputs memories=$memories cells_in_cones=$reached"
if {!$outputs || !$memories} {
    puts "CHECK output_memory FAIL $figures: no output or no memory to check"
    exit 1
}
if {$misses} {
    puts "CHECK output_memory FAIL $figures misses=$misses"
    exit 1
}
puts "CHECK output_memory PASS $figures"
