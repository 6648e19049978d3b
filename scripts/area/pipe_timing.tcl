foreach name {PIPE_LIBS PIPE_LEFS PIPE_DEF PIPE_SPEF PIPE_SDC PIPE_WIDTHS} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "PIPE_TIMING FAIL $name not set"
    exit 1
  }
}

# DESIGN
foreach lib $env(PIPE_LIBS) {
  read_liberty $lib
}
foreach lef $env(PIPE_LEFS) {
  read_lef $lef
}
read_def $env(PIPE_DEF)
read_spef $env(PIPE_SPEF)

# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $env(PIPE_SDC)
set_propagated_clock [all_clocks]
set ps_per_unit [expr {[sta::time_ui_sta 1.0] * 1e12}]

# The scan inputs only time the shift mode, which has its own budgets.
set scan_pins {}
foreach cell [all_registers -cells -edge_triggered] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "SI"} {
      lappend scan_pins $pin
    }
  }
}
puts "SCAN_PINS [llength $scan_pins]"
set_false_path -to $scan_pins
set_false_path -to [get_ports -quiet scan_out*]
set_false_path -from [get_ports -quiet scan_in*]

# REGISTER GROUPS
# A pipe's stage register is bit STAGE * WIDTH + BIT of its flat vector.
array set width $env(PIPE_WIDTHS)
array set group {}
foreach cell [all_registers -cells -edge_triggered] {
  set name [get_full_name $cell]
  if {[regexp {^(g_\w+\[\d+\])\.u_(\w+)_pipe\.g_stages\.stage\[(\d+)\]} $name -> unit kind bit]} {
    if {![info exists width($kind)]} {
      puts "PIPE_TIMING FAIL no width for pipe $kind ($name)"
      exit 1
    }
    set stage [expr {$bit / $width($kind)}]
    lappend group($unit.$kind.s$stage) $cell
  } elseif {[regexp {^u_chain\.chain_(west|east|copy)_} $name -> bank]} {
    lappend group(chain.$bank) $cell
  }
}
if {[array size group] == 0} {
  puts "PIPE_TIMING FAIL no pipe or chain register found"
  exit 1
}
foreach key [lsort [array names group]] {
  puts "GROUP $key [llength $group($key)]"
}

# WORST PATH INTO AND OUT OF EACH GROUP
# The launch is the start register's own clock pin, behind any clock gate, or
# the input port.
# Each later point's delay is a cell arc where it ends on an output pin and a
# wire where it ends on an input pin.
proc end_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [get_property $pin instance]]
}

proc path_line {key direction path_end} {
  set start_pin [get_property $path_end startpoint]
  set points [get_property $path_end points]
  set first [get_property [lindex $points 0] arrival]
  set launch $first
  set cq 0.0
  if {![get_property $start_pin is_port]} {
    set clock_pin [get_pins -of_objects [get_property $start_pin instance] -filter "is_register_clock"]
    set launch [get_property $clock_pin arrival_max_rise]
    set cq [expr {$first - $launch}]
  }
  set cell $cq
  set wire 0.0
  set previous $first
  foreach point [lrange $points 1 end] {
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous}]
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set cell [expr {$cell + $delay}]
    } else {
      set wire [expr {$wire + $delay}]
    }
    set previous $arrival
  }
  set start [end_name $start_pin]
  set end [end_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set values {}
  foreach time [list $launch $cq $previous $slack $cell $wire] {
    lappend values [format %.1f [expr {$time * $::ps_per_unit}]]
  }
  puts "PATH $key $direction $start $end [join $values]"
}

foreach key [lsort [array names group]] {
  set into [find_timing_paths -to $group($key) -path_delay max -group_path_count 1]
  set from [find_timing_paths -from $group($key) -path_delay max -group_path_count 1]
  if {[llength $into] == 0 || [llength $from] == 0} {
    puts "PIPE_TIMING FAIL no timed path into or out of $key"
    exit 1
  }
  path_line $key in [lindex $into 0]
  path_line $key out [lindex $from 0]
}

# PLACEMENT
set block [ord::get_db_block]
set per_um [$block getDbUnitsPerMicron]
foreach key [lsort [array names group]] {
  set xs {}
  set ys {}
  foreach cell $group($key) {
    set instance [$block findInst [get_full_name $cell]]
    lassign [$instance getLocation] x y
    lappend xs [expr {double($x) / $per_um}]
    lappend ys [expr {double($y) / $per_um}]
  }
  set x_mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y_mean [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  puts [format "PLACE %s %.1f %.1f %.1f %.1f" $key \
    [tcl::mathfunc::min {*}$xs] $x_mean [tcl::mathfunc::max {*}$xs] $y_mean]
}
puts "PIPE_TIMING DONE"
