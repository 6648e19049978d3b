set block [ord::get_db_block]

proc clock_subtree {net} {
    # Register clock pins and the nets that reach them, below a group head.
    set pins {}
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend pins $iterm
                set is_leaf 1
            }
        }
        if {$is_leaf} {
            lappend leaves $net
        }
    }
    return [list $pins $leaves]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean_latency {iterms} {
    # The late arrival, which with both corners loaded is the slow corner's.
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [get_property [get_pins [pin_name $iterm]] arrival_max_rise]}]
    }
    expr {$sum / [llength $iterms]}
}

# MEMORY CLOCK PINS
# Each memory goes onto the register leaf of its own domain whose driver is
# nearest to its clock pin. A memory's clock pin loads as much as some forty
# flops, so the leaf driver is then made stronger, as far as the ladder goes,
# until its registers are back near their old arrival.
set domain_leaves {}
dict for {net info} $::clock_group_domains {
    set domain [lindex $info 0]
    if {[string match chain_* $domain]} continue
    lassign [clock_subtree [$block findNet $net]] pins leaves
    foreach leaf $leaves {
        dict lappend domain_leaves $domain $leaf
    }
}
set leaf_sizes [dict create]
set ladder $::env(CLOCK_MEMORY_LEAF_BUFFERS)
for {set i 0} {$i < [llength $ladder] - 1} {incr i} {
    dict set leaf_sizes [lindex $ladder $i] [lindex $ladder [expr {$i + 1}]]
}
estimate_parasitics -placement
foreach entry $::clock_memory_pins {
    lassign $entry inst_name pin_name domain
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf [dict get $domain_leaves $domain] {
        lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $leaf]
        }
    }
    set leaf [lindex $best 1]
    set leaf_pins [lindex [clock_subtree $leaf] 0]
    set before [mean_latency $leaf_pins]
    $iterm connect $leaf
    set driver [[$leaf getFirstOutput] getInst]
    estimate_parasitics -placement
    while {[mean_latency $leaf_pins] > $before + $::env(CLOCK_BALANCE_TOLERANCE) / 2.0
            && [dict exists $leaf_sizes [[$driver getMaster] getName]]} {
        $driver swapMaster [[ord::get_db] findMaster [dict get $leaf_sizes [[$driver getMaster] getName]]]
        estimate_parasitics -placement
    }
    utl::info FLW 950 [format "Memory %s clock on %s, %.1f um from its %s, leaf %.1f ps before and %.1f after." \
        $inst_name [$leaf getName] [expr {[lindex $best 0] / 1000.0}] [[$driver getMaster] getName] $before [mean_latency $leaf_pins]]
}

# CONSTRAINTS
# Port budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GROUP BALANCE
# Each group head's registers are brought to within the tolerance of a
# common target: an early group gets a delay buffer ahead of its head each
# round, a late one a stronger head. A group that was delayed keeps its head,
# so that the two moves never work against each other. The chain banks are
# held closer, since the abutted neighbour's registers see them across the
# edge.
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set chain_tolerance $::env(CLOCK_CHAIN_TOLERANCE)
set head_sizes [dict create]
foreach ladder [list $::env(CLOCK_HEAD_BUFFERS) $::env(CLOCK_HEAD_GATES)] {
    for {set i 0} {$i < [llength $ladder] - 1} {incr i} {
        dict set head_sizes [lindex $ladder $i] [lindex $ladder [expr {$i + 1}]]
    }
}
set group_pins {}
set all_pins {}
set balanced_pins {}
set chain_reference [expr {[info exists ::env(CHAIN_REFERENCE)] && $::env(CHAIN_REFERENCE) ne ""}]
dict for {net info} $::clock_group_domains {
    set pins [lindex [clock_subtree [$block findNet $net]] 0]
    dict set group_pins $net $pins
    set all_pins [concat $all_pins $pins]
    if {!$chain_reference || ![string match chain_* [lindex $info 0]]} {
        dict set balanced_pins $net $pins
    }
}
# The target is a high percentile of the groups as built, so that most
# groups reach it by delay buffers, which always can, and few need a
# stronger head, which may not suffice (a group whose leaf tree came out a
# level deeper stays late). Chain banks rebuilt from a reference layout keep
# its delay buffers and head, and stay out of the balance.
set built [lsort -real [dict values [dict map {net pins} $balanced_pins {mean_latency $pins}]]]
set target [lindex $built [expr {int([llength $built] * $::env(CLOCK_BALANCE_PERCENTILE) / 100.0)}]]
set delay_count 0
set delayed {}
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    set latencies [dict map {net pins} $balanced_pins {mean_latency $pins}]
    set changes 0
    dict for {net latency} $latencies {
        lassign [dict get $::clock_group_domains $net] domain column count head_name
        set limit [expr {[string match chain_* $domain] ? $chain_tolerance : $tolerance}]
        set head [$block findInst $head_name]
        set input [expr {[$head findITerm A] ne "NULL" ? "A" : "CLK"}]
        if {$latency < $target - $limit} {
            incr delay_count
            insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins [list "$head_name/$input"] \
                -buffer_name clock_delay_$delay_count -net_name clock_delay_net_$delay_count
            dict set delayed $net 1
            incr changes
        } elseif {$latency > $target + $limit && ![dict exists $delayed $net]} {
            set master [[$head getMaster] getName]
            if {[dict exists $head_sizes $master]} {
                $head swapMaster [[ord::get_db] findMaster [dict get $head_sizes $master]]
                incr changes
            }
        }
    }
    utl::info FLW 951 [format "Clock balance round %d: target %.1f ps, groups %.1f to %.1f ps, %d changes." \
        $round $target [tcl::mathfunc::min {*}[dict values $latencies]] [tcl::mathfunc::max {*}[dict values $latencies]] $changes]
    if {!$changes} break
    estimate_parasitics -placement
}
set latencies [dict map {net pins} $group_pins {mean_latency $pins}]
utl::info FLW 952 [format "Clock balance: mean %.1f ps, groups %.1f to %.1f ps, %d delay buffers." \
    [mean_latency $all_pins] [tcl::mathfunc::min {*}[dict values $latencies]] [tcl::mathfunc::max {*}[dict values $latencies]] $delay_count]
dict for {net latency} $latencies {
    lassign [dict get $::clock_group_domains $net] domain column count head_name
    if {[string match chain_* $domain]} {
        utl::info FLW 953 [format "Chain bank %s: %.1f ps." $domain $latency]
    }
}
foreach name [concat $::clock_trunk_cells [dict values [dict map {net info} $::clock_group_domains {lindex $info 3}]]] {
    set_dont_touch [get_cells $name]
}
foreach inst [$block getInsts] {
    if {[string match clock_delay_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# REPAIR
# Setup at the slow corner, hold at both with the flow's margin, memory pins
# included, then the placement is legalized again.
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
