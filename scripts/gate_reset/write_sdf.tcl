proc fail {message} {
    puts "SDF FAIL $message"
    exit 1
}

foreach name {GATE_CORNER GATE_LIBS GATE_NETLIST GATE_TOP GATE_SPEF GATE_SDC GATE_SDF GATE_FIGURES} {
    if {![info exists env($name)] || $env($name) eq ""} {
        fail "$name not set"
    }
}

# DESIGN
foreach lib $env(GATE_LIBS) {
    read_liberty $lib
}
read_verilog $env(GATE_NETLIST)
link_design $env(GATE_TOP)
read_spef $env(GATE_SPEF)

set ::clock_tree_built 1
read_sdc $env(GATE_SDC)
set_propagated_clock [all_clocks]
set ps_per_unit [expr {[sta::time_ui_sta 1.0] * 1e12}]

# Only outputs that drive nothing may lack parasitics (unused carry and sum
# pins of the adders).
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
    fail "no parasitic annotation report"
}
set floating 0
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        fail "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        fail "driver $name has loads but no parasitics"
    }
    incr floating
}
if {$floating != $unannotated} {
    fail "$unannotated unannotated drivers, $floating of them read"
}

# SDF
# The delays are the graph's own. The SDC's OCV derates act only in the
# timer, so they are set to 1 for the figures below, which the testbench
# compares with what it measures.
write_sdf -divider / -digits 3 -no_timestamp $env(GATE_SDF)
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# CLOCK ARRIVALS
# The simulation annotates the late delay of each arc, so the late arrival
# is the one that it reproduces. The midpoint of early and late is the
# definition of the hand-off documents.
proc rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return {}
    }
    list $early $late
}

set late_sum 0.0
set middle_sum 0.0
set registers 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_property $cell liberty_cell] is_memory]} continue
    set arrival [rise_arrival $pin]
    if {![llength $arrival]} continue
    lassign $arrival early late
    set late_sum [expr {$late_sum + $late}]
    set middle_sum [expr {$middle_sum + ($early + $late) / 2.0}]
    incr registers
}
if {$registers < 1000} {
    fail "only $registers register clock pins timed"
}

set sync_clock [get_pins -quiet "u_reset.u_sync.sync_stage1\$_DFF_P_/CLK"]
set sync_data [get_pins -quiet "u_reset.u_sync.sync_stage1\$_DFF_P_/D"]
if {[llength $sync_clock] != 1 || [llength $sync_data] != 1} {
    fail "no synchronizer first stage"
}
set sync_arrival [lindex [rise_arrival $sync_clock] 1]

# RESET PATHS
# The falling edge of rst_n, pin to pin, as the testbench drives it.
proc fall_path {to} {
    set paths [find_timing_paths -fall_from [get_ports rst_n] -to $to -path_delay max]
    if {[llength $paths] != 1} {
        fail "[llength $paths] paths from rst_n to [get_full_name $to]"
    }
    set points [get_property [lindex $paths 0] points]
    expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}
}
set arc [fall_path [get_ports rpt_tvalid]]
set sync_path [fall_path $sync_data]

with_output_to_variable text [list report_checks -fall_from [get_ports rst_n] -to $sync_data -path_delay max -digits 3]
if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+library setup time} $text -> setup]} {
    fail "no setup time at the synchronizer"
}

set figures [open $env(GATE_FIGURES) w]
puts $figures "corner $env(GATE_CORNER)"
puts $figures "registers $registers"
puts $figures [format "mean_arrival_ps %.2f" [expr {$late_sum / $registers * $ps_per_unit}]]
puts $figures [format "mean_arrival_midpoint_ps %.2f" [expr {$middle_sum / $registers * $ps_per_unit}]]
puts $figures [format "sync_arrival_ps %.2f" [expr {$sync_arrival * $ps_per_unit}]]
puts $figures [format "arc_ps %.2f" [expr {$arc * $ps_per_unit}]]
puts $figures [format "sync_path_ps %.2f" [expr {$sync_path * $ps_per_unit}]]
puts $figures [format "sync_setup_ps %.2f" [expr {-$setup}]]
close $figures
puts "SDF written: $env(GATE_SDF)"
