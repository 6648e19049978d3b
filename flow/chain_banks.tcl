set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {round($::env(CHAIN_COLUMN) * $dbu)}]
set top [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

proc chain_flops {nets direction} {
    # Flops that the nets reach, or that reach them, through buffers and
    # inverters.
    set flops {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                if {$direction eq "forward" && $pin eq "A"} {
                    lappend nets [[$inst findITerm Y] getNet]
                } elseif {$direction eq "backward" && $pin eq "Y"} {
                    lappend nets [[$inst findITerm A] getNet]
                }
            } elseif {[string match SDFH* $master]} {
                if {($direction eq "forward" && $pin eq "D") || ($direction eq "backward" && $pin eq "QN")} {
                    lappend flops $inst
                }
            }
        }
    }
    return [lsort -unique $flops]
}

proc chain_column {block name left right bottom top flops} {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $left $bottom $right $top
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach flop $flops {
        $group addInst $flop
    }
    utl::info FLW 931 "$name: [llength $flops] flops in a column of $::env(CHAIN_COLUMN) um."
}

set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
    if {[string match chain_in_* [$bterm getName]]} {
        lappend inputs [$bterm getNet]
    } elseif {[string match chain_out_* [$bterm getName]]} {
        lappend outputs [$bterm getNet]
    }
}
set west [chain_flops $inputs forward]
set east [chain_flops $outputs backward]
if {[llength $west] != [llength $inputs] || [llength $east] != [llength $outputs]} {
    utl::error FLW 930 "Chain banks of [llength $west] and [llength $east] flops for [llength $inputs] ports each way."
}

set copy {}
foreach flop [chain_flops [lmap flop $west {[$flop findITerm QN] getNet}] forward] {
    if {$flop ni $east} {
        lappend copy $flop
    }
}

# CHAIN COLUMNS
# The west bank (the flops behind chain_in_*) with the ingest copy that it
# feeds, and the east bank (the flops ahead of chain_out_*), are held against
# their edges over the southern half, where the chain pins are. The regions
# are inclusive, so other cells may share the columns.
chain_column $block chain_west [$core xMin] [expr {[$core xMin] + $width}] [$core yMin] $top [concat $west $copy]
chain_column $block chain_east [expr {[$core xMax] - $width}] [$core xMax] [$core yMin] $top $east
