foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_def $::env(VIEWS_DEF)

# PARASITICS
# The platform's layer and via resistances, as in the flow's final report.
source $::env(VIEWS_RC)
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The port budgets count from the mean register arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# MODEL
write_timing_model -library_name $::env(VIEWS_LIBRARY) $::env(VIEWS_LIB)

# INSERTION
# The hand-off SDC moves each port budget from the mean register arrival to
# the clock pin by this figure.
set arrival [format %.2f [mean_clock_arrival clk]]
puts "insertion: mean register clock arrival $arrival ps after the edge at the clk pin"
set insertion [open $::env(VIEWS_INSERTION) w]
puts $insertion $arrival
close $insertion
