kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["chain_in_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
against = "mean"

[[timing.port]]
name = ["chain_out_*"]
modes = ["func"]
output_ns = [0.0, 0.35]
load_ff = 4.0
against = "mean"

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[goal]]
figure = "bench_report_cycles"
max = 24000

# Release 4.0 outline: at least 10% below release 2.0's 43,698 um2 die, the
# smallest 4:1 die whose core holds the netlist at 52.5% to 53.5%.
[[goal]]
figure = "die_area_um2"
max = 39400
