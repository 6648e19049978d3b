foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The functional SDC as the block was timed, written out in full so that it
# needs none of the files that it sources.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_FUNC_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEWS_OUT_SDC)

# ABSTRACT
# Each layer that the block uses is blocked over the whole outline, so the
# integration routes nothing across the block between its own wires.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT_LEF)

# NETLIST
# Fill, tap and decap cells have supply pins only and stay out of it.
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
