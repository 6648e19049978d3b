set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left  [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top   [expr {[$core yMax] / double($dbu)}]
set site_width 0.054

# MEMORIES BY MASTER
# A bank's antenna is the index next to "antenna" or "pair" in its path (g_antenna[2] or
# u_bank_pair_2), and its set the index next to "set" (g_set[1] or u_set1).
set banks {}
set inter {}
set atom {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x64"} {
        if {![regexp {(?:antenna|pair)\D{0,3}(\d+)} $name -> antenna] || ![regexp {set\D{0,3}([01])} $name -> set]} {
            utl::error FLW 910 "Cannot tell the antenna and set of bank $name."
        }
        dict set banks $antenna $set $inst
    } elseif {$master eq "fakeram7_128x64"} {
        if {[string match *inter* $name]} {
            set inter $inst
        } elseif {[string match *atom* $name]} {
            set atom $inst
        }
    }
}
if {[dict size $banks] != 4 || $inter eq "" || $atom eq ""} {
    utl::error FLW 911 "Expected four bank pairs, an intermediate and an atom memory."
}
foreach antenna {0 1 2 3} {
    if {[dict size [dict get $banks $antenna]] != 2} {
        utl::error FLW 912 "Bank pair $antenna does not have both sets."
    }
}

# ROW ALONG THE NORTH EDGE
# Pairs 0 and 1 west of the report gap, 2 and 3 east of it, with equal space
# between the groups and at the core edges.
set bank_master [[dict get $banks 0 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set small_width [expr {[[$inter getMaster] getWidth] / double($dbu)}]
set small_height [expr {[[$inter getMaster] getHeight] / double($dbu)}]
set channel $::env(SRAM_CHANNEL)
set gap $::env(REPORT_GAP)
set pair_width [expr {2 * $bank_width + $channel}]
set free [expr {$core_right - $core_left - 4 * $pair_width - 2 * $small_width - $gap}]
set space [expr {$free / 6}]

proc snap_to_site {x origin step} {
    expr {$origin + round(($x - $origin) / $step) * $step}
}

# The left memory of each group is turned R180 and the right one mirrored MX,
# so both face their pins into the channel between them, with clock and
# address at the bottom. The centre group's channel is the report gap.
set channels {}
set x [expr {$core_left + $space}]
foreach group {0 1 centre 2 3} {
    set left [snap_to_site $x $core_left $site_width]
    if {$group eq "centre"} {
        set y [expr {$core_top - $small_height}]
        set right [snap_to_site [expr {$left + $small_width + $gap}] $core_left $site_width]
        place_macro -macro_name [$inter getName] -location [list $left $y] -orientation R180
        place_macro -macro_name [$atom getName] -location [list $right $y] -orientation MX
        set x [expr {$right + $small_width + $space}]
    } else {
        set y [expr {$core_top - $bank_height}]
        set right [snap_to_site [expr {$left + $bank_width + $channel}] $core_left $site_width]
        place_macro -macro_name [[dict get $banks $group 0] getName] -location [list $left $y] -orientation R180
        place_macro -macro_name [[dict get $banks $group 1] getName] -location [list $right $y] -orientation MX
        lappend channels [list [expr {$left + $bank_width}] $right $y]
        set x [expr {$right + $bank_width + $space}]
    }
}

# HALOS
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
    }
}

# CHANNEL MOUTHS
# Soft blockages below each pair's channel keep the placer from filling the
# mouth, where the memory pins' wires leave the channel. Buffers may still go
# there later.
set mouth $::env(CHANNEL_MOUTH)
foreach channel $channels {
    lassign $channel left right bottom
    set blockage [odb::dbBlockage_create $block \
        [expr {round($left * $dbu)}] [expr {round(($bottom - $mouth) * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($bottom * $dbu)}]]
    $blockage setSoft
}
