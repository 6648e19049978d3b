# Limits of release 3.0, the 1.2 GHz speed grade. Equal to the limits of
# releases 1.x and 2.0 (kangaroo_csi.limits.toml) but for the functional
# period, 0.833 ns; tests/limits_1200/run.sh fails on any other difference.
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
period_ns = 0.833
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

# Outline at the 53% starting utilization, fixed at RTL freeze: the 4:1 die
# that holds the frozen netlist's cells and memories at 52.5% to 53.5%.
[[goal]]
figure = "die_area_um2"
min = 43000
max = 44000
