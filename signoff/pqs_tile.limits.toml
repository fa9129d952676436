# pqs_tile: the hardened heap tile, eight copies in pqs_top

kind = "block"
kit = "asap7"

# ceiling: twice the planned 27,000 cells
cells = 54000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# 3% per rail at 1.25 times peak power is 2.4% at peak, of which the tile takes 0.6%
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# one operation per cycle at 850 MHz, from the workload's FIGURE mops line
[[goal]]
figure = "bench_mops"
min = 850

# outline at RTL freeze: 108.540 x 72.360 um, from 58% utilization of the L
[[goal]]
figure = "die_area_um2"
max = 7854.0
