# LIMITS
set clock_name clk
set max_insertion_ps 350.0
set max_skew_ps 80.0
set max_offset_ps 30.0
set max_gate_levels 1       ;# clock gates in series ahead of any sink
set gate_cells ICG*         ;# the kit's integrated clock gates, every drive strength
set memory_count 10         ;# eight measurement banks, intermediate and atoms
# Small test layouts without memories lower the count.
if {[info exists env(CLOCK_MEMORY_COUNT)] && $env(CLOCK_MEMORY_COUNT) ne ""} {
    set memory_count $env(CLOCK_MEMORY_COUNT)
}

proc fail {message} {
    puts "CHECK clock FAIL corner=[expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : {?}}] $message"
    exit 1
}

proc ps {time} {
    format %.1f [expr {$time * $::ps_per_unit}]
}

foreach name {CLOCK_CORNER CLOCK_LIBS CLOCK_SPEF CLOCK_SDC} {
    if {![info exists env($name)] || $env($name) eq ""} {
        fail "$name not set"
    }
}

# DESIGN
foreach lib $env(CLOCK_LIBS) {
    read_liberty $lib
}
if {[info exists env(CLOCK_DEF)] && $env(CLOCK_DEF) ne ""} {
    if {[info commands read_def] eq ""} {
        fail "a DEF needs openroad"
    }
    foreach lef $env(CLOCK_LEFS) {
        read_lef $lef
    }
    read_def $env(CLOCK_DEF)
} elseif {[info exists env(CLOCK_NETLIST)] && $env(CLOCK_NETLIST) ne ""} {
    read_verilog $env(CLOCK_NETLIST)
    link_design $env(CLOCK_TOP)
} else {
    fail "neither CLOCK_DEF nor CLOCK_NETLIST set"
}
read_spef $env(CLOCK_SPEF)

# The SDC's port budgets follow the built tree, as at sign-off.
set ::clock_tree_built 1
read_sdc $env(CLOCK_SDC)
set_propagated_clock [all_clocks]
set ps_per_unit [expr {[sta::time_ui_sta 1.0] * 1e12}]

set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
    fail "no clock $clock_name"
}
set source [lindex [get_property $clock sources] 0]
set rise_edge [sta::time_sta_ui [lindex [[lindex $clock 0] waveform] 0]]

# CLOCK NETWORK
# Every pin that the clock reaches, from the source through buffers,
# inverters and gates to the clock pins of registers and memories.
set network [get_fanout -from $source -flat]
set gates {}
set gate_outputs {}
foreach pin $network {
    set instance [get_cells -quiet -of_objects $pin]
    if {$instance ne "" && [get_property $pin direction] eq "output"} {
        dict set gates [get_full_name $instance] 1
        if {[string match $gate_cells [get_property $instance ref_name]]} {
            lappend gate_outputs $pin
        }
    }
}

# SINKS
# Instances that drive part of the tree (clock gates, buffers) are no sinks.
set registers {}
set memories {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[dict exists $gates [get_full_name $instance]]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    set latency [list [expr {$early - $rise_edge}] [expr {$late - $rise_edge}]]
    if {[get_property [get_property $instance liberty_cell] is_memory]} {
        dict set memories [get_full_name $pin] $latency
    } else {
        dict set registers [get_full_name $pin] $latency
    }
}
if {![dict size $registers]} {
    fail "no register clocked by $clock_name"
}
if {[dict size $memories] < $memory_count} {
    fail "[dict size $memories] memory clock pins clocked by $clock_name, expected $memory_count"
}
if {[llength [all_registers -fall_clock $clock -edge_triggered]]} {
    fail "falling-edge registers are not measured"
}

# GATE LEVELS
# Every clock gate adds one level to each pin in its output's fanout, so a
# sink behind nested gates is counted once for each of them.
set behind {}
foreach output $gate_outputs {
    foreach pin [get_fanout -from $output -flat] {
        dict incr behind [get_full_name $pin]
    }
}
set gate_levels 0
set gate_levels_pin none
set level_counts {}
foreach pin [concat [dict keys $registers] [dict keys $memories]] {
    set levels [expr {[dict exists $behind $pin] ? [dict get $behind $pin] : 0}]
    dict incr level_counts $levels
    if {$levels > $gate_levels} {
        set gate_levels $levels
        set gate_levels_pin $pin
    }
}

# INSERTION AND SKEW
# Insertion is the late arrival. Skew, the mean and the offsets use the
# midpoint of early and late arrival, the latency that port budgets count from.
proc spread {sinks} {
    if {![dict size $sinks]} {
        return [dict create insertion 0.0 insertion_pin none skew 0.0 \
            earliest 0.0 earliest_pin none latest 0.0 latest_pin none middle {}]
    }
    set insertion -1e30
    set middle {}
    dict for {pin latency} $sinks {
        lassign $latency early late
        if {$late > $insertion} {
            set insertion $late
            set insertion_pin $pin
        }
        dict set middle $pin [expr {($early + $late) / 2.0}]
    }
    set sorted [lsort -real -stride 2 -index 1 $middle]
    lassign [lrange $sorted 0 1] earliest_pin earliest
    lassign [lrange $sorted end-1 end] latest_pin latest
    return [dict create insertion $insertion insertion_pin $insertion_pin skew [expr {$latest - $earliest}] \
        earliest $earliest earliest_pin $earliest_pin latest $latest latest_pin $latest_pin middle $middle]
}

set all_sinks [spread [dict merge $registers $memories]]
set register_sinks [spread $registers]
set memory_sinks [spread $memories]
# The mean counts registers alone, as the port budgets do.
set middle [dict get $register_sinks middle]
set mean [expr {[tcl::mathop::+ {*}[dict values $middle]] / [dict size $middle]}]

# CHAIN PORT REGISTERS
# Found by the ports' fan-in and fan-out, so renamed or retimed registers
# are still caught.
set chain_pins {}
foreach pin [get_fanout -from [get_ports chain_in_*] -endpoints_only -flat] {
    set instance [get_cells -quiet -of_objects $pin]
    if {$instance eq ""} continue
    foreach clock_pin [get_pins -of_objects $instance] {
        if {[dict exists $middle [get_full_name $clock_pin]]} {
            dict set chain_pins [get_full_name $clock_pin] capture
        }
    }
}
foreach pin [get_fanin -to [get_ports chain_out_*] -startpoints_only -flat] {
    if {[dict exists $middle [get_full_name $pin]]} {
        dict set chain_pins [get_full_name $pin] launch
    }
}
set capture_count [llength [lsearch -all [dict values $chain_pins] capture]]
set launch_count [llength [lsearch -all [dict values $chain_pins] launch]]
if {!$capture_count || !$launch_count} {
    fail "chain port registers not found (capture $capture_count, launch $launch_count)"
}
# Every chain register's offset goes to CLOCK_REPORT, the farthest to the log.
set offset 0.0
set offset_pin ""
set rows {}
dict for {pin role} $chain_pins {
    set gap [expr {[dict get $middle $pin] - $mean}]
    lappend rows [list $pin $role [ps [dict get $middle $pin]] [ps $gap]]
    if {abs($gap) > $offset} {
        set offset [expr {abs($gap)}]
        set offset_pin $pin
    }
}
if {[info exists env(CLOCK_REPORT)] && $env(CLOCK_REPORT) ne ""} {
    set handle [open $env(CLOCK_REPORT) w]
    puts $handle "register_clock_pin\trole\tlatency_ps\toffset_ps"
    foreach row [lsort -index 0 $rows] {
        puts $handle [join $row "\t"]
    }
    close $handle
}

# CLOCK SLEW
# Judged only where the SDC limits the clock path's transition.
set slew_limit ""
set written [file join [expr {[info exists env(TMPDIR)] ? $env(TMPDIR) : "/tmp"}] "check_clock_[pid].sdc"]
write_sdc $written
set handle [open $written]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_max_transition\s+(?:-\S+\s+)*?-clock_path\s+(?:-\S+\s+)*?([0-9.eE+-]+)\s} "$line " -> value]
        || [regexp {^set_max_transition\s+([0-9.eE+-]+)\s+-clock_path\s} "$line " -> value]} {
        if {$slew_limit eq "" || $value < $slew_limit} {
            set slew_limit $value
        }
    }
}
close $handle
file delete $written
set slew 0.0
set slew_pin ""
foreach pin $network {
    set value [get_property $pin slew_max]
    if {[string is double -strict $value] && $value > $slew} {
        set slew $value
        set slew_pin [get_full_name $pin]
    }
}

# VERDICT
set misses {}
if {[ps [dict get $all_sinks insertion]] > $max_insertion_ps} {
    lappend misses "insertion [ps [dict get $all_sinks insertion]] ps at [dict get $all_sinks insertion_pin]"
}
if {[ps [dict get $all_sinks skew]] > $max_skew_ps} {
    lappend misses "skew [ps [dict get $all_sinks skew]] ps between [dict get $all_sinks earliest_pin]\
        and [dict get $all_sinks latest_pin]"
}
if {[ps $offset] > $max_offset_ps} {
    lappend misses "chain register $offset_pin [ps $offset] ps from the mean"
}
if {$slew_limit ne "" && $slew > $slew_limit} {
    lappend misses "clock slew [ps $slew] ps at $slew_pin over [ps $slew_limit] ps"
}
if {$gate_levels > $max_gate_levels} {
    set nested 0
    dict for {levels count} $level_counts {
        if {$levels > $max_gate_levels} {
            incr nested $count
        }
    }
    lappend misses "$gate_levels clock gates in series ahead of $gate_levels_pin, sinks behind more than\
        $max_gate_levels: $nested"
}

puts "sinks [expr {[dict size $registers] + [dict size $memories]}]: registers [dict size $registers],\
    memories [dict size $memories], clock network pins [llength $network]"
foreach {kind sinks} [list "all sinks" $all_sinks registers $register_sinks memories $memory_sinks] {
    puts "$kind: insertion [ps [dict get $sinks insertion]] ps at [dict get $sinks insertion_pin],\
        skew [ps [dict get $sinks skew]] ps from [dict get $sinks earliest_pin] [ps [dict get $sinks earliest]] ps\
        to [dict get $sinks latest_pin] [ps [dict get $sinks latest]] ps"
}
puts "chain registers: $capture_count capture chain_in_*, $launch_count launch chain_out_*, farthest $offset_pin"
puts "clock slew limit: [expr {$slew_limit eq "" ? "none in the SDC" : "[ps $slew_limit] ps"}], worst $slew_pin"
puts "clock gates: [llength $gate_outputs] in the tree, sinks by gates ahead\
    [join [lmap levels [lsort -integer [dict keys $level_counts]] {format %d:%d $levels [dict get $level_counts $levels]}] { }],\
    most $gate_levels at $gate_levels_pin"
foreach miss $misses {
    puts "miss: $miss"
}
puts [format "CHECK clock %s corner=%s insertion_ps=%s skew_ps=%s register_insertion_ps=%s register_skew_ps=%s\
    memory_insertion_ps=%s memory_skew_ps=%s registers=%d memories=%d mean_ps=%s port_offset_ps=%s clock_slew_ps=%s\
    gate_levels=%d" \
    [expr {[llength $misses] ? "FAIL" : "PASS"}] $env(CLOCK_CORNER) \
    [ps [dict get $all_sinks insertion]] [ps [dict get $all_sinks skew]] \
    [ps [dict get $register_sinks insertion]] [ps [dict get $register_sinks skew]] \
    [ps [dict get $memory_sinks insertion]] [ps [dict get $memory_sinks skew]] \
    [dict size $registers] [dict size $memories] [ps $mean] [ps $offset] [ps $slew] $gate_levels]
exit [expr {[llength $misses] ? 1 : 0}]
