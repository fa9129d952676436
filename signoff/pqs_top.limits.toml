# pqs_top: steering, merge, memory arbiter, registers, power-state control and clamps around eight pqs_tile copies

kind = "block"
kit = "asap7"

# ceiling: twice the planned 15,000 cells of the top's own logic
cells = 30000

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = "clk"
modes = ["func", "func_off"]
period_ns = 1.176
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

[[timing.port]]
name = ["ins*"]
modes = ["func", "func_off"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = ["ext*"]
modes = ["func", "func_off"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["mem_*"]
modes = ["func", "func_off"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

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

# 6.8 G operations/s, from the workload's FIGURE mops line
[[goal]]
figure = "bench_mops"
min = 6800

# outline at RTL freeze: 470.016 x 156.600 um, two rows of four tiles with channels and spine under 12 um
[[goal]]
figure = "die_area_um2"
max = 73604.6
