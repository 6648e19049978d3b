proc chain_reference_rows {kinds} {
    set handle [open $::env(CHAIN_REFERENCE)]
    set lines [split [read -nonewline $handle] \n]
    close $handle
    set rows {}
    foreach line $lines {
        set row [split $line \t]
        if {[lindex $row 0] in $kinds} {
            lappend rows $row
        }
    }
    return $rows
}

proc chain_reference_place_cell {inst master x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# FLOPS
# After the floorplan, every flop of the chain banks goes to its place and
# master in the reference, fixed, so that the placer builds the rest around
# the same columns. The columns' regions and groups are dropped, because the
# global placer stopped in its timing repair with fixed cells in a group.
# chain_reference_groups puts the groups back for the clock tree.
proc chain_reference_place {} {
    set block [ord::get_db_block]
    set placed {}
    foreach row [chain_reference_rows flop] {
        lassign $row kind group name master x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getGroup] eq "NULL" || [[$inst getGroup] getName] ne $group} {
            utl::error FLW 932 "Reference flop $name is not in the $group column of this design."
        }
        chain_reference_place_cell $inst $master $x $y $orient
        dict set placed $name $group
    }
    foreach name {chain_west chain_east} {
        set group [$block findGroup $name]
        foreach inst [$group getInsts] {
            if {![dict exists $placed [$inst getName]]} {
                utl::error FLW 933 "Chain flop [$inst getName] of $name has no reference place."
            }
            $group removeInst $inst
        }
        set region [$group getRegion]
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
    utl::info FLW 934 "Chain banks: [dict size $placed] flops fixed at their places in $::env(CHAIN_REFERENCE)."
}

proc chain_reference_groups {} {
    set block [ord::get_db_block]
    foreach row [chain_reference_rows flop] {
        lassign $row kind bank name
        set group [$block findGroup $bank]
        if {$group eq "NULL"} {
            set group [odb::dbGroup_create $block $bank]
        }
        $group addInst [$block findInst $name]
    }
}

# CLOCK
# Before the tree is built, the trunk cells above the chain banks' taps go to
# their places in the reference, and each chain bank gets the reference's
# delay buffers, head, leaf buffers and leaf nets in place of a tree from the
# tree builder. These cells are fixed, so the legalizer moves other cells out
# of their way. Returns the group head nets that are left to the tree builder.
proc chain_reference_clock {head_nets} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set chain_cells {}
    set trunk_count 0
    foreach row [chain_reference_rows {trunk clock}] {
        lassign $row kind group name master x y orient input output rule
        set inst [$block findInst $name]
        if {[$db findMaster $master] eq "NULL" || ($kind eq "trunk" && $inst eq "NULL")} {
            utl::error FLW 946 "Cannot place reference cell $name ($master)."
        }
        if {$kind eq "trunk"} {
            chain_reference_place_cell $inst $master $x $y $orient
            incr trunk_count
            continue
        }
        set input_net [$block findNet $input]
        if {$input_net eq "NULL"} {
            utl::error FLW 947 "No reference net $input ahead of $name."
        }
        if {$inst eq "NULL"} {
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        }
        set output_net [$block findNet $output]
        if {$output_net eq "NULL"} {
            set output_net [odb::dbNet_create $block $output]
        }
        $output_net setSigType CLOCK
        foreach {pin net} [list A $input_net Y $output_net] {
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        if {$rule ne "-"} {
            assign_ndr -ndr $rule -net $output
        }
        chain_reference_place_cell $inst $master $x $y $orient
        lappend chain_cells $name
    }

    set flop_count 0
    foreach row [chain_reference_rows flop] {
        lassign $row kind group name master x y orient input
        set iterm [[$block findInst $name] findITerm CLK]
        set net [$block findNet $input]
        if {$net eq "NULL"} {
            utl::error FLW 947 "No reference leaf net $input for $name."
        }
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
        incr flop_count
    }
    foreach name $chain_cells {
        set_dont_touch [get_cells $name]
    }
    global_connect

    set tree_nets {}
    foreach net $head_nets {
        lassign [dict get $::clock_group_domains $net] domain column count head_name
        if {![string match chain_* $domain]} {
            lappend tree_nets $net
        } elseif {$head_name ni $chain_cells} {
            utl::error FLW 948 "The reference has no head $head_name for $domain."
        }
    }
    utl::info FLW 949 "Chain banks from $::env(CHAIN_REFERENCE): $trunk_count trunk cells placed, [llength $chain_cells] clock cells and $flop_count flop clock pins rebuilt."
    return $tree_nets
}
