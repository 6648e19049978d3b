set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

proc follow_buffers {net} {
    # The net behind a run of buffers that the flow put on a port.
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm Y] getNet]
    }
}

proc port_driver_net {net} {
    # The net ahead of a run of buffers that drive an output port.
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set upstream [[[$driver getInst] findITerm A] getNet]
        if {$upstream eq "NULL"} {
            return $net
        }
        set net $upstream
    }
}

proc scan_output {block flop} {
    # QN's net, made for a flop whose output nothing else reads.
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# FLOPS BY CLOCK NET
# Grouping by clock net keeps a chain behind one clock gate where it can.
set groups {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    set x [expr {$x + [[$inst getMaster] getWidth] / 2}]
    dict lappend groups [$clock getName] [list $inst $x $y]
}

# SYNCHRONIZER
# A first stage must feed only its second stage, so it goes into the chain
# right ahead of it and never at the end of one.
set first_stages {}
foreach iterm [[follow_buffers [[$block findBTerm rst_n] getNet]] getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        set second {}
        set nets [list [[$inst findITerm QN] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                set other [$load getInst]
                set master [[$other getMaster] getName]
                if {[regexp {^(BUF|INV)} $master] && [[$load getMTerm] getName] eq "A"} {
                    lappend nets [[$other findITerm Y] getNet]
                } elseif {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
                    lappend second $other
                }
            }
        }
        if {[llength $second] != 1} {
            utl::error FLW 920 "Synchronizer stage [$inst getName] does not feed exactly one register."
        }
        dict set first_stages [$inst getName] [lindex $second 0]
    }
}
if {![dict size $first_stages]} {
    utl::error FLW 921 "No synchronizer first stage found behind rst_n."
}

# WALK
# Each group is walked in vertical stripes of 4.32 um (80 sites) that
# alternate up and down, and the groups follow each other from west to east.
set stripe [expr {round(4.32 * $dbu)}]
set walk {}
set order {}
dict for {clock flops} $groups {
    set sum 0
    foreach flop $flops {
        set sum [expr {$sum + [lindex $flop 1]}]
    }
    lappend order [list $clock [expr {$sum / [llength $flops]}]]
}
foreach entry [lsort -real -index 1 $order] {
    set keyed {}
    foreach flop [dict get $groups [lindex $entry 0]] {
        lassign $flop inst x y
        set column [expr {$x / $stripe}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $inst $column $height]
    }
    foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
        set inst [lindex $flop 0]
        if {![dict exists $first_stages [$inst getName]]} {
            lappend walk $inst
        }
    }
}
dict for {first second} $first_stages {
    set at [lsearch -exact $walk $second]
    set walk [linsert $walk $at [$block findInst $first]]
}

# CUTS
set total [llength $walk]
set cuts {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set end [expr {$start + $length - 1}]
    if {[dict exists $first_stages [[lindex $walk $end] getName]]} {
        set walk [lreplace $walk [expr {$end - 1}] [expr {$end + 1}] \
            [lindex $walk $end] [lindex $walk [expr {$end + 1}]] [lindex $walk [expr {$end - 1}]]]
    }
    lappend cuts [list $start $end]
    set start [expr {$end + 1}]
}

# WIRING
# SDFH has only QN, so every flop inverts what it shifts.
set chain 0
foreach cut $cuts {
    lassign $cut start end
    set scan_in [follow_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    [[lindex $walk $start] findITerm SI] connect $scan_in
    for {set i [expr {$start + 1}]} {$i <= $end} {incr i} {
        set previous [scan_output $block [lindex $walk [expr {$i - 1}]]]
        [[lindex $walk $i] findITerm SI] connect $previous
    }

    # The RTL ties scan_out low. The tie cell goes and the last flop drives
    # the port, through any buffer that the flow put on it.
    set last [scan_output $block [lindex $walk $end]]
    set port_net [port_driver_net [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
    }
    foreach iterm [$port_net getITerms] {
        $iterm connect $last
    }
    set direct_ports [$port_net getBTerms]
    foreach bterm $direct_ports {
        $bterm disconnect
        $bterm connect $last
    }
    odb::dbNet_destroy $port_net

    # A port that the flow left without a buffer, because a tie cell drove it,
    # gets one beside the last flop. Detailed placement legalizes it.
    foreach bterm $direct_ports {
        set name "scan_out_buffer_$chain"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
        set port_net [odb::dbNet_create $block "${name}_out"]
        $bterm disconnect
        $bterm connect $port_net
        [$buffer findITerm A] connect $last
        [$buffer findITerm Y] connect $port_net
        set origin [[[lindex $walk $end] getBBox] xMin]
        $buffer setLocation $origin [[[lindex $walk $end] getBBox] yMin]
        $buffer setPlacementStatus PLACED
    }

    utl::info FLW 922 "Scan chain $chain: [expr {$end - $start + 1}] flops."
    incr chain
}

# Supplies of the scan output buffers
global_connect
