# noc_quad: the partition, placed four times in the top
kind = "block"
kit = "asap7"
cells = 60000

# Network clock, 1.2 GHz in func, scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Share of the 3% static drop
[limits]
ir_drop_pct = 1.5

[power]
macro_mw.fakeregfile_128x64 = 4.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"
