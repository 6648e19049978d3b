# Worst timing paths of a routed layout by class, at one corner and a given
# functional period. A class is the pair of units that hold the start and the
# end of a path; a unit is an instance name's hierarchy with indices dropped
# (g_antenna.u_residual, g_lane.u_lane, ...), or a port.
#
# Environment: CLASS_CORNER (ss|tt|ff), CLASS_DELAY (max|min), CLASS_LIBS,
# CLASS_LEFS, CLASS_DEF, CLASS_SPEF, CLASS_SDC, CLASS_PERIOD_PS (the clock
# period to time at; the SDC's create_clock is replaced), CLASS_PATHS (how
# many worst endpoints to read), CLASS_OUT (a tab-separated file of them).
proc fail {message} {
    puts "PATH_CLASSES FAIL $message"
    exit 1
}
foreach name {CLASS_CORNER CLASS_DELAY CLASS_LIBS CLASS_LEFS CLASS_DEF CLASS_SPEF CLASS_SDC
              CLASS_PERIOD_PS CLASS_PATHS CLASS_OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        fail "$name not set"
    }
}
foreach lib $env(CLASS_LIBS) { read_liberty $lib }
foreach lef $env(CLASS_LEFS) { read_lef $lef }
read_def $env(CLASS_DEF)
read_spef $env(CLASS_SPEF)
set ::clock_tree_built 1
# The SDC is read from a copy whose create_clock names the period to time at,
# so that every constraint on clk stays as written.
set handle [open $env(CLASS_SDC)]
set text [read $handle]
close $handle
set count [regsub -all {(create_clock -name clk -period )[0-9.]+} $text "\\1$env(CLASS_PERIOD_PS)" text]
if {$count != 1} {
    fail "$count create_clock lines for clk in $env(CLASS_SDC)"
}
set copy [file rootname $env(CLASS_OUT)].sdc
set handle [open $copy w]
puts -nonewline $handle $text
close $handle
read_sdc $copy
set old_period [regexp -inline {create_clock -name clk -period [0-9.]+} $text]
set_propagated_clock [all_clocks]
set ps_per_unit [expr {[sta::time_ui_sta 1.0] * 1e12}]
puts "period: $old_period, timed at [format %.1f [get_property [get_clocks clk] period]]"

proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return "port:[regsub {\[[0-9]+\]$} [get_full_name $pin] {}]"
    }
    set inst [get_full_name [get_property $pin instance]]
    set parts [split $inst .]
    if {[llength $parts] < 2} {
        return top
    }
    set unit [join [lrange $parts 0 end-1] .]
    return [regsub -all {\[[0-9]+\]} $unit {}]
}

# Only endpoints whose slack is at most CLASS_SLACK_MAX_PS (default 0).
set slack_max_ps [expr {[info exists env(CLASS_SLACK_MAX_PS)] ? $env(CLASS_SLACK_MAX_PS) : 0}]
set paths [find_timing_paths -path_delay $env(CLASS_DELAY) -group_path_count $env(CLASS_PATHS) \
    -endpoint_path_count 1 -sort_by_slack -slack_max [expr {$slack_max_ps / $ps_per_unit}]]
if {![llength $paths]} {
    fail "no paths"
}
set out [open $env(CLASS_OUT) w]
puts $out "slack_ps\tstart_unit\tend_unit\tstart\tend\tcells\tnet_ps\tcell_ps\tarrival_ps"
foreach path_end $paths {
    set slack [expr {[get_property $path_end slack] * $ps_per_unit}]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set points [get_property $path_end points]
    set cells 0
    set net_ps 0.0
    set cell_ps 0.0
    set last_arrival ""
    set last_inst ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [expr {[get_property $point arrival] * $ps_per_unit}]
        if {$last_arrival ne ""} {
            set step [expr {$arrival - $last_arrival}]
            set inst [expr {[get_property $pin is_port] ? "" : [get_full_name [get_property $pin instance]]}]
            if {$inst ne "" && $inst eq $last_inst} {
                set cell_ps [expr {$cell_ps + $step}]
                incr cells
            } else {
                set net_ps [expr {$net_ps + $step}]
            }
            set last_inst $inst
        } else {
            set last_inst [expr {[get_property $pin is_port] ? "" : [get_full_name [get_property $pin instance]]}]
        }
        set last_arrival $arrival
    }
    puts $out [format "%.1f\t%s\t%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $slack [unit_of $start] [unit_of $end] \
        [get_full_name $start] [get_full_name $end] $cells $net_ps $cell_ps $last_arrival]
}
close $out
puts "PATH_CLASSES DONE corner=$env(CLASS_CORNER) delay=$env(CLASS_DELAY) paths=[llength $paths]"
