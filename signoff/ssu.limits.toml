# Dupnitsa-SSU, level ssu: the specification's limits.

kind = "block"
kit = "asap7"

# Planned about 50,000 instances; the ceiling is twice that.
cells = 100000

[limits]
# 3% static drop per rail at 1.25 times the peak workload's power.
# Static drop scales with current, so this is 3 / 1.25 at the workload's own power.
ir_drop_pct = 2.4

[routing]
# Signals on M1 to M7; M8 and M9 carry power only.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Each checkpoint macro draws 2.0 mW when accessed every cycle (an estimate).
macro_mw = { fakeram7_64x256 = 2.0 }

# Clocks: core 800 MHz, register ring 100 MHz, scan shift 100 MHz.
# Uncertainty is [hold, setup].

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets in functional mode, against the mean clock arrival.

[[timing.port]]
name = ["rn_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["cl_*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["rob_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan shift: every port gets 4 ns of the 10 ns shift period.

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Throughput: one group of eight per cycle on the workload run.
[[goal]]
figure = "bench_groups_per_cycle"
min = 1.0

# A group reaches the cluster ports within six cycles of its input.
[[goal]]
figure = "bench_max_port_latency_cycles"
max = 6

# After a recovery request the next group is accepted within five cycles.
[[goal]]
figure = "bench_max_recovery_cycles"
max = 5

# Outline fixed at RTL freeze: die 284.256 x 179.280 um (core 279.936 x 174.960 um,
# width 1.6 times height, 47% starting utilization of the frozen netlist).
[[goal]]
figure = "die_area_um2"
min = 50961.0
max = 50962.0
