# Speed grade 1.2 GHz: the block's RTL laid out again for a clk_core period
# of 0.833 ns. Everything else is level slb's: 30 ps setup and 8 ps hold
# uncertainty, the port budgets in picoseconds, scan shift at 100 MHz, clk_ts
# at 156.25 MHz, static IR drop at most 2% per rail, signals on M1 to M7,
# supply on M8 and M9, the throughput and latency in cycles, and the outline
# fixed at RTL freeze.
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ts"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_established_per_kcycle"
min = 1000

[[goal]]
figure = "bench_new10_per_kcycle"
min = 900

[[goal]]
figure = "bench_latency_cycles"
max = 10

# The outline of level slb, so that the grade is a drop-in replacement:
# 52% starting utilization, 1.4:1, die 240.408 x 171.720 um.
[[goal]]
figure = "die_area_um2"
min = 41270
max = 41300
