# CLOCK
# The libraries count time in ps and load in fF.
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# CHAIN
set_input_delay {*}$outside -max 350 [get_ports chain_in_*]
set_input_delay {*}$outside -min 0 [get_ports chain_in_*]
set_output_delay {*}$outside -max 350 [get_ports chain_out_*]
set_output_delay {*}$outside -min 0 [get_ports chain_out_*]

# REPORT STREAM
set_input_delay {*}$outside -max 450 [get_ports rpt_tready]
set_input_delay {*}$outside -min 0 [get_ports rpt_tready]
set_output_delay {*}$outside -max 450 [get_ports {rpt_tdata* rpt_tvalid rpt_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {rpt_tdata* rpt_tvalid rpt_tlast}]

# TEST AND STRAPS
# instance_id is a static strap, timed like any other input so that it needs
# no exception.
set test_inputs [get_ports {instance_id* test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max 500 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# RESET
# rst_n is asynchronous to clk and enters through a two-flop synchronizer, so
# only its wire to the first stage is bounded and it has no hold check.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
# The flow keeps the hold check, because in shift mode rst_n is timed as a
# synchronous input and its paths need the hold repair.
if {![info exists ::flow_times_reset_hold]} {
    set_false_path -hold -from [get_ports rst_n]
}
