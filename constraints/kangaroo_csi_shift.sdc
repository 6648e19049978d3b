# CLOCK
# The libraries count time in ps and load in fF.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# test_mode is held high, which lets rst_n bypass the synchronizer. scan_en
# stays free and is timed as an input at the shift rate, so that its buffer
# tree to every scan enable and clock-gate test enable is signed off. Its
# capture cycles are timed at the same rate.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {rpt_tdata* rpt_tvalid rpt_tlast}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PORTS
# rst_n drives the reset tree directly in test_mode, so it is an ordinary
# synchronous input here.
set_input_delay {*}$outside -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
