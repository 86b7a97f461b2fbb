# Top level: leg inputs, distributor, merge, egress and register hub, with four slices and the encapsulator as hardened partitions.
kind = "block"
kit = "asap7"
cells = 24000                   # ceiling: twice the 12,000-cell estimate of the top's own logic

# Functional clock: 900 MHz at SS 0.63 V 100 C, hold also at FF
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# F1-U legs, with their ready
[[timing.port]]
name = "leg*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Egress, with its ready
[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

# Register port
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[limits]
ir_drop_pct = 2.5               # the top's share of 3% per rail; each partition holds 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# One packet per cycle, from the sustained workload
[[goal]]
figure = "bench_throughput_ppc"
min = 1.0

# In-order packet from leg to egress without contention
[[goal]]
figure = "bench_latency_cycles"
max = 17
