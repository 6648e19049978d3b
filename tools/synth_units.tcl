# LIBRARIES
set_thread_count $env(SYNTH_THREADS)
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}

# The same barred cells, ties and register policy as the flow's synthesis,
# so that the figures compare with the flow's netlist.
set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $env(SYNTH_TOP) {*}$env(SYNTH_RTL_FILES)

# Every module stays, so that each instance is counted on its own. Registers
# that the flat build merges across a boundary stay on both sides, so the
# totals differ a little from the flow's.
set_keep_hierarchy -all
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)
synthesize -effort $env(SYNTH_EFFORT) -period $env(SYNTH_PERIOD)

# RESULTS
set out $env(SYNTH_OUT)
write_netlist -flat $out/$env(SYNTH_TOP).v
report_results > $out/synth_results.txt
stat > $out/stat.txt
