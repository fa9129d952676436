# pqs_tile_1000: the heap tile of the 1 GHz speed grade, eight copies in pqs_top_1000

kind = "block"
kit = "asap7"

# ceiling: twice the planned 27,000 cells
cells = 54000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

# one operation per cycle at 1 GHz, from the workload's FIGURE mops line
[[goal]]
figure = "bench_mops"
min = 1000

# the 850 MHz tile's outline, so that the grade's tile takes the same place in the top
[[goal]]
figure = "die_area_um2"
max = 7854.0
