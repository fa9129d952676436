# pqs_top_1000: the top of the 1 GHz speed grade around eight pqs_tile_1000 copies

kind = "block"
kit = "asap7"

# ceiling: twice the planned 15,000 cells of the top's own logic
cells = 30000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func", "func_off"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fabric_clk"
modes = ["func", "func_off"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# the 850 MHz budgets scaled with the core period (1.000 / 1.176), rounded up to the next picosecond
[[timing.port]]
name = ["ins*"]
modes = ["func", "func_off"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]

[[timing.port]]
name = ["ext*"]
modes = ["func", "func_off"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]

[[timing.port]]
name = ["mem_*"]
modes = ["func", "func_off"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.451]

# the fabric clock stays at 400 MHz
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "func_off"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan pins in the functional modes, and every port in shift
[[timing.port]]
name = ["*"]
modes = ["func", "func_off", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# 3% per rail at 1.25 times peak power is 2.4% at peak, of which the top takes 1.8%
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 8.0 G operations/s, from the workload's FIGURE mops line
[[goal]]
figure = "bench_mops"
min = 8000

# uniform random vertices, from the FIGURE mops_random line: the 850 MHz bench's bar of 6,795 of
# 6,802.7 scaled to 1 GHz, so the same 36 of 32,000 operation slots may be lost
[[goal]]
figure = "bench_mops_random"
min = 7991

# the 850 MHz top's outline, bumps and tile places: 470.016 x 156.600 um
[[goal]]
figure = "die_area_um2"
max = 73604.6
