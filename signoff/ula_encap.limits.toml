# Encapsulator: one partition at the top.
kind = "block"
kit = "asap7"
cells = 38000                   # ceiling: twice the 19,000-cell estimate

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

[limits]
ir_drop_pct = 0.5               # the partition's share of 3% per rail; the top holds 2.5%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAM power estimates
[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_128x64 = 3.0
