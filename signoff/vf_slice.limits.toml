# Tacora-VF slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                  # twice the 22,000-cell estimate

# 3% per rail in all, 2.5% of it at the top
[limits]
ir_drop_pct = 0.5

# crossings and asynchronous inputs settle within one clk period
[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0

[[goal]]
figure = "die_area_um2"
max = 12150
