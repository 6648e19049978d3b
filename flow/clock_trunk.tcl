# The flow sources this file inside a procedure, so the names that the
# procedures below share are global.
global db block core core_left column_width tap_count site_width row_height
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_width [expr {[$core xMax] - [$core xMin]}]
set tap_count $::env(CLOCK_TAPS)
set levels [expr {round(log($tap_count) / log(2))}]
if {(1 << $levels) != $tap_count} {
    utl::error FLW 940 "CLOCK_TAPS must be a power of two, not $tap_count."
}
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc iterm_x {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return $x
}

set gates {}
foreach iterm [clock_loads $clock_net] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
    }
}

# MEMORY CLOCK PINS
# The memories come off the clock before the tree and go back onto the
# nearest register leaf of their domain after it, so that the tree builder
# makes no separate macro tree.
set ::clock_memory_pins {}
foreach net [concat [list $clock_net] [lmap gate $gates {[$gate findITerm GCLK] getNet}]] {
    set driver [$net getFirstOutput]
    set domain [expr {$driver eq "NULL" ? "free" : [[$driver getInst] getName]}]
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend ::clock_memory_pins [list [$inst getName] [[$iterm getMTerm] getName] $domain]
            $iterm disconnect
        }
    }
}
utl::info FLW 941 "Clock pins of [llength $::clock_memory_pins] memories held back from the tree."

# SINK GROUPS
# Every register pin joins the tap column under it, split by the clock gate
# in front of it. The chain banks get groups of their own at the end taps, so
# that their latency can be set apart from the rest.
set column_width [expr {double($core_width) / $tap_count}]
proc column_of {x} {
    set column [expr {int(($x - $::core_left) / $::column_width)}]
    expr {max(0, min($::tap_count - 1, $column))}
}

# Chain banks placed from a reference layout come without their groups,
# which the reference gives back.
set chain_reference [expr {[info exists ::env(CHAIN_REFERENCE)] && $::env(CHAIN_REFERENCE) ne ""}]
if {$chain_reference} {
    source $::env(FLOW_DIR)/chain_reference.tcl
    chain_reference_groups
}

set chain_flops {}
foreach name {chain_west chain_east} {
    set group [$block findGroup $name]
    if {$group eq "NULL"} {
        utl::error FLW 942 "No placement group $name for the chain bank."
    }
    foreach inst [$group getInsts] {
        dict set chain_flops [$inst getName] $name
    }
}

set groups {}
set sink_y 0.0
set sink_count 0
foreach iterm [clock_loads $clock_net] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    if {[dict exists $chain_flops [$inst getName]]} {
        set domain [dict get $chain_flops [$inst getName]]
        set column [expr {$domain eq "chain_west" ? 0 : $tap_count - 1}]
    } else {
        set domain free
        set column [column_of [iterm_x $iterm]]
    }
    dict lappend groups [list $domain $column] $iterm
    set sink_y [expr {$sink_y + [[$inst getBBox] yMin]}]
    incr sink_count
}
foreach gate $gates {
    foreach iterm [clock_loads [[$gate findITerm GCLK] getNet]] {
        dict lappend groups [list [$gate getName] [column_of [iterm_x $iterm]]] $iterm
        set sink_y [expr {$sink_y + [[[$iterm getInst] getBBox] yMin]}]
        incr sink_count
    }
}

# A group below the minimum joins the nearest column of its domain that has
# enough pins, so that no tap drives a gate for a handful of flops.
set minimum $::env(CLOCK_GROUP_MINIMUM)
dict for {key pins} $groups {
    lassign $key domain column
    if {[llength $pins] >= $minimum || [string match chain_* $domain]} continue
    set best ""
    dict for {other other_pins} $groups {
        lassign $other other_domain other_column
        if {$other_domain ne $domain || $other_column == $column || [llength $other_pins] < $minimum} continue
        if {$best eq "" || abs($other_column - $column) < abs([lindex $best 1] - $column)} {
            set best $other
        }
    }
    if {$best ne ""} {
        dict set groups $best [concat [dict get $groups $best] $pins]
        dict unset groups $key
    }
}

# A group above the maximum is cut into bands of equal count by height, so
# that every leaf tree below a head has about the same depth.
set maximum $::env(CLOCK_GROUP_MAXIMUM)
set split {}
dict for {key pins} $groups {
    lassign $key domain column
    set parts [expr {int(ceil([llength $pins] / double($maximum)))}]
    if {$parts <= 1} {
        dict set split [list $domain $column 0] $pins
        continue
    }
    set sorted [lsort -integer -index 1 [lmap iterm $pins {list $iterm [lindex [$iterm getAvgXY] 2]}]]
    set size [expr {int(ceil([llength $sorted] / double($parts)))}]
    for {set part 0} {$part < $parts} {incr part} {
        set band [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        dict set split [list $domain $column $part] [lmap entry $band {lindex $entry 0}]
    }
}
set groups $split

# TRUNK
# A root buffer at the pin drives the vertical run up to the trunk row and
# both halves of the trunk. Every branch node has a buffer, and each tap at
# the last level drives the group heads of its column.
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set trunk_y [expr {[$core yMin] + round(($sink_y / $sink_count - [$core yMin]) / $row_height) * $row_height}]

proc place_clock_cell {inst x y} {
    # On the site grid; the legalizer settles any overlap.
    set x [expr {$::core_left + round(($x - $::core_left) / double($::site_width)) * $::site_width}]
    set y [expr {[$::core yMin] + round(($y - [$::core yMin]) / double($::row_height)) * $::row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc clock_buffer {name master_name input x y} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 943 "No clock cell $master_name."
    }
    set inst [odb::dbInst_create $::block $master $name]
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    place_clock_cell $inst $x $y
    return $inst
}

set trunk_masters $::env(CLOCK_TRUNK_CELLS)
set pin_x [expr {([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / 2}]
set root [clock_buffer clock_root [lindex $trunk_masters 0] $clock_net $pin_x [$core yMin]]
set trunk_cells [list $root]
set node_nets [list [[$root findITerm Y] getNet]]
set trunk_nets $node_nets
for {set level 1} {$level <= $levels} {incr level} {
    set count [expr {1 << $level}]
    set next {}
    for {set index 0} {$index < $count} {incr index} {
        set x [expr {$core_left + ($index + 0.5) * $core_width / $count}]
        set name [expr {$level == $levels ? "clock_tap_$index" : "clock_branch_${level}_$index"}]
        set inst [clock_buffer $name [lindex $trunk_masters $level] [lindex $node_nets [expr {$index / 2}]] $x $trunk_y]
        lappend trunk_cells $inst
        lappend next [[$inst findITerm Y] getNet]
    }
    set node_nets $next
    set trunk_nets [concat $trunk_nets $next]
}
set tap_nets $node_nets

# GROUP HEADS
# Free and chain groups get a buffer in their tap's column, at the height of
# their pins. Gated groups get a copy of their clock gate there, on the same
# enable and test enable, and the largest group of each gate keeps the
# original instance and its output net.
set largest {}
dict for {key pins} $groups {
    set domain [lindex $key 0]
    if {![dict exists $largest $domain] || [llength $pins] > [llength [dict get $groups [dict get $largest $domain]]]} {
        dict set largest $domain $key
    }
}
set gate_master [$db findMaster $::env(CLOCK_HEAD_GATE)]
set head_nets {}
set head_cells {}
set ::clock_group_domains {}
set slots {}
foreach key [lsort -index 1 -integer [dict keys $groups]] {
    set pins [dict get $groups $key]
    lassign $key domain column part
    dict incr slots $column
    set slot [dict get $slots $column]
    set x [expr {$core_left + ($column + 0.5) * $column_width + (($slot - 1) % 4 - 1.5) * 1.5 * $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap iterm $pins {lindex [$iterm getAvgXY] 2}]] / [llength $pins]}]
    set tap_net [lindex $tap_nets $column]
    if {$domain eq "free" || [string match chain_* $domain]} {
        set name [expr {$domain eq "free" ? "clock_free_${column}_$part" : "clock_$domain"}]
        set head [clock_buffer $name $::env(CLOCK_HEAD_BUFFER) $tap_net $x $y]
        set net [[$head findITerm Y] getNet]
    } else {
        set gate [$block findInst $domain]
        if {$key eq [dict get $largest $domain]} {
            set head $gate
            [$head findITerm CLK] disconnect
            $head swapMaster $gate_master
            set net [[$head findITerm GCLK] getNet]
        } else {
            set head [odb::dbInst_create $block $gate_master "${domain}_column${column}_$part"]
            foreach pin {ENA SE} {
                [$head findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "${domain}_column${column}_${part}_gclk"]
            [$head findITerm GCLK] connect $net
        }
        [$head findITerm CLK] connect $tap_net
        place_clock_cell $head $x $y
    }
    $net setSigType CLOCK
    foreach iterm $pins {
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    lappend head_nets [$net getName]
    lappend head_cells $head
    dict set ::clock_group_domains [$net getName] [list $domain $column [llength $pins] [$head getName]]
}
global_connect

# TRUNK WIRES
# The long runs (the root and the upper branch levels) are 0.16 um wide on M6
# and M7, the next width that the deck's width table allows, which cuts their
# resistance to a fifth. The short runs near the taps keep minimum width at
# double spacing. The rules name only M6 and M7, the trunk's layers, and the
# estimates then price the trunk on them.
create_ndr -name clock_trunk_wide -width {M6:M7 0.16} -spacing {M6:M7 0.072}
create_ndr -name clock_trunk -spacing {M6:M7 *2}
set wide_levels $::env(CLOCK_WIDE_LEVELS)
foreach net $trunk_nets {
    set name [$net getName]
    if {$name eq "clock_root_out" || ([regexp {^clock_branch_(\d+)_} $name -> level] && $level < $wide_levels)} {
        assign_ndr -ndr clock_trunk_wide -net $name
    } else {
        assign_ndr -ndr clock_trunk -net $name
    }
}
set ::clock_trunk_nets [lmap net $trunk_nets {$net getName}]
set ::clock_trunk_cells [lmap inst $trunk_cells {$inst getName}]
set ::clock_head_cells [lmap inst $head_cells {$inst getName}]
foreach name $::clock_trunk_cells {
    set_dont_touch [get_cells $name]
}

utl::info FLW 944 "Clock trunk: [llength $trunk_cells] buffers, $tap_count taps on the row at [expr {$trunk_y / double($dbu)}] um, [llength $head_nets] group heads."
dict for {net info} $::clock_group_domains {
    lassign $info domain column count
    utl::info FLW 945 "Clock group $net: $domain, column $column, $count pins."
}

# A later release takes the chain banks' clock from a reference layout.
if {$chain_reference} {
    set head_nets [chain_reference_clock $head_nets]
}

# LEAVES
# The tree builder makes only the leaves below the group heads.
set_wire_rc -clock -layer M5
set ::env(CTS_ARGS) [list -clk_nets $head_nets -buf_list $::env(CLOCK_LEAF_BUFFERS) -apply_ndr none \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
