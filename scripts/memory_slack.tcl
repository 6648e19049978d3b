proc fail {message} {
    puts "CHECK memory_slack FAIL corner=[expr {[info exists ::env(SLACK_CORNER)] ? $::env(SLACK_CORNER) : {?}}] $message"
    exit 1
}

proc ps {time} {
    format %.1f [expr {$time * $::ps_per_unit}]
}

foreach name {SLACK_CORNER SLACK_DELAY SLACK_LIBS SLACK_SPEF SLACK_SDC} {
    if {![info exists env($name)] || $env($name) eq ""} {
        fail "$name not set"
    }
}
set corner $env(SLACK_CORNER)
set delay $env(SLACK_DELAY)
set check [dict get {max setup min hold} $delay]

# DESIGN
foreach lib $env(SLACK_LIBS) {
    read_liberty $lib
}
if {[info exists env(SLACK_DEF)] && $env(SLACK_DEF) ne ""} {
    foreach lef $env(SLACK_LEFS) {
        read_lef $lef
    }
    read_def $env(SLACK_DEF)
} elseif {[info exists env(SLACK_NETLIST)] && $env(SLACK_NETLIST) ne ""} {
    read_verilog $env(SLACK_NETLIST)
    link_design $env(SLACK_TOP)
} else {
    fail "neither SLACK_DEF nor SLACK_NETLIST set"
}
read_spef $env(SLACK_SPEF)

# The SDC's port budgets follow the built tree, as at sign-off.
set ::clock_tree_built 1
read_sdc $env(SLACK_SDC)
set_propagated_clock [all_clocks]
set ps_per_unit [expr {[sta::time_ui_sta 1.0] * 1e12}]

# MEMORY PINS
set memories {}
foreach instance [all_registers -cells -edge_triggered] {
    if {[get_property [get_property $instance liberty_cell] is_memory]} {
        lappend memories $instance
    }
}
if {![llength $memories]} {
    fail "no memories in the design"
}
set clock_pins {}
set input_pins {}
foreach pin [get_pins -of_objects $memories -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
        lappend clock_pins $pin
    } else {
        lappend input_pins $pin
    }
}
if {[llength $clock_pins] != [llength $memories]} {
    fail "[llength $clock_pins] clock pins on [llength $memories] memories"
}
puts "memory pins: [llength $memories] memories, [llength $input_pins] inputs, [llength $clock_pins] clock pins"

# WORST PATHS
# Paths into the memories end at their inputs. Paths out of them start at
# their clock pins and leave through the read data.
set figures {}
foreach {side selection} [list inputs [list -to $input_pins] outputs [list -from $clock_pins]] {
    set path [lindex [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        fail "no timed $check path at the memory $side"
    }
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        fail "no $check slack at the memory $side"
    }
    puts "$check at $corner, memory $side: [ps $slack] ps from [get_full_name [get_property $path startpoint]]\
        to [get_full_name [get_property $path endpoint]]"
    lappend figures "${check}_${corner}_${side}_ps=[ps $slack]"
}
puts "SLACK [join $figures]"
