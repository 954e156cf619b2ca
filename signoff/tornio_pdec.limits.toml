# Tornio-PDEC, the whole block as one level: the specification's targets

kind = "block"
kit = "asap7"
cells = 100000                 # twice the specification's estimate of 50,000 instances

[limits]
ir_drop_pct = 2.4              # 3% per rail at 1.25 times the workload's power; static drop scales with current

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks, by mode
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# port budgets, by interface and mode
[[timing.port]]
name = "llr_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "dec_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_*"
modes = ["func", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.5, 2.5]
output_ns = [2.5, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput at N = 1,024, from the bench's FIGURE lines
[[goal]]
figure = "bench_first_pass_cycles"
max = 2400

[[goal]]
figure = "bench_flip_budget_cycles"
max = 21600

# outline fixed at RTL freeze: die 206.496 x 164.970 um, from 48% utilization
# of the frozen RTL's cell and macro area at 1.25:1
[[goal]]
figure = "die_area_um2"
max = 34066
