# Knysna-BIN sign-off limits of the 1.2 GHz grade, from the specification. Only the gclk period and the
# bound and budgets that follow it differ from the 1.1 GHz grade.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed instances

[limits]
ir_drop_pct = 2.4              # 3% per rail at 1.25 times the workload's power; static drop is linear in current

[timing]
max_delay_ns = 0.833           # crossings and asynchronous inputs are bounded by one gclk period

# Clocks, by mode. Every clock carries the 27 ps setup and 8 ps hold uncertainty.
[[timing.clock]]
name = "gclk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "tclk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "tclk"
modes = ["shift"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.027]

# Port budgets, by interface and mode. The first entry that matches binds.
[[timing.port]]
name = ["tri_*"]               # west edge, the setup unit abuts (40% of the period)
modes = ["func", "capture"]
input_ns = [0.0, 0.334]
output_ns = [0.0, 0.334]
against = "mean"

[[timing.port]]
name = ["l2_*"]                # east edge, the L2 slice is across a channel (50% of the period)
modes = ["func", "capture"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
against = "mean"

[[timing.port]]
name = ["cfg_*"]               # south edge, register port on cfg_clk
modes = ["func", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
against = "pin"

[[timing.port]]
name = ["scan_*"]              # south edge, on tclk from the test controller
modes = ["capture", "shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
against = "pin"

[[timing.port]]
name = ["*"]                   # in shift every port faces the test controller's tclk
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
against = "pin"

[[timing.port]]
name = ["l2_*"]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"               # M8 and M9 carry only power
top_supply_layer = "M9"

# Throughput: one triangle per cycle on the sustained small-triangle workload.
[[goal]]
figure = "bench_triangles_per_kcycle"
min = 1000

# A triangle that fills a batch reaches its flush write within 14 cycles of the input port.
[[goal]]
figure = "bench_max_flush_latency_cycles"
max = 14

# The outline fixed at RTL freeze: 198.072 x 141.480 um, 1.4:1 wide at 53% utilization of the routed design.
[[goal]]
figure = "die_area_um2"
min = 28022
max = 28025
