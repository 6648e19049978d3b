# LIBRARIES
# The flow lists the LVT cells first, which sets the time unit, then RVT and
# SLVT, and the memories last.
set_thread_count $env(SYNTH_THREADS)
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}

# The platform's barred cells include DFFHQx4, which has no scan twin, so
# every register maps to DFFHQN for the swap to SDFH after the floorplan.
set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# REGISTERS
# Every register of the RTL stays, under its own name and polarity, so that
# the netlist pairs with the source register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $env(SYNTH_TOP) {*}$env(SYNTH_RTL_FILES)

# The reset synchronizer's bypass stays a module of its own, so that no gate
# outside it mixes the pin with the synchronizer's output and the select
# still cuts the pin's path when test_mode is held at 0.
set_keep_hierarchy reset_mux
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# The inner stages guide eqcheck and leave the netlist as it is. Old ones go
# first, so that no stage of an earlier run is left among them.
file delete -force $env(SYNTH_OUT)/stages
# Synthesis builds for a shorter period than the 1,000 ps clock, which leaves
# room for the scan flops swapped in after the floorplan and for placed wires.
synthesize -effort $env(SYNTH_EFFORT) -period $env(SYNTH_PERIOD) -stages $env(SYNTH_OUT)/stages

# RESULTS
set out $env(SYNTH_OUT)
write_netlist -flat $out/$env(SYNTH_TOP).v
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
