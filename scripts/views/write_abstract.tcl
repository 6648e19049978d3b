foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)

# SUPPLY PINS
# The grid makes pins of the M9 straps only. The M8 straps run out to both
# short edges to meet the neighbour's, so they become pins of their net too.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    set pin [odb::dbBPin_create [$block findBTerm $net_name]]
    set straps 0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                incr straps
            }
        }
    }
    $pin setPlacementStatus FIRM
    puts "$net_name: $straps M8 straps added as pin shapes"
}

# ABSTRACT
# Every layer in use is blocked over the whole outline. The supply layers are
# opened again afterwards, since they hold only the straps.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT_LEF)

# NETLIST
# Fill, tap and decap cells have supply pins only and stay out of it. Tie
# cells drive logic and stay.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
        if {![llength $signal_pins]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::env(VIEWS_OUT_NETLIST)
