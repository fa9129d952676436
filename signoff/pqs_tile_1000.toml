# Heap tile, 1 GHz grade

include = "signoff/pqs_tile_1000.limits.toml"
design = "designs/pqs_tile_1000.json"

[files]
synth = "build/pqs_tile_1000/synth/pqs_tile.v"
def = "build/pqs_tile_1000/final/pqs_tile.def"
gds = "build/pqs_tile_1000/final/pqs_tile.gds"

# The grade's period and port budget, as flow/pqs_tile_1000/config.mk gives them to the layout
[[mode]]
name = "func"
sdc = ["constraints/pqs_tile.sdc"]
vars = { PQS_CORE_PERIOD = "1000", PQS_TILE_PORT_BUDGET = "255" }

[[mode]]
name = "shift"
sdc = ["constraints/pqs_tile.sdc"]
vars = { PQS_CORE_PERIOD = "1000", PQS_TILE_PORT_BUDGET = "255" }

# Port budgets at the notch, from the mean clock arrival
# The top's notch registers and clamps sit at the ports and need about 100 ps. The 850 MHz part's
# 300 ps is scaled with the period.
# In shift the scan ports run to the top's scan ports, which take 40% of the shift period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.255]
output_ns = [0.0, 0.255]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the layout flow after the first global placement"

# Spare bits of the spill and refill words (Sapele-PQS Interface, Formats)
[[allow]]
what = "constant_output"
names = [
  "spl_data[46]", "spl_data[47]", "spl_data[48]", "spl_data[49]", "spl_data[50]", "spl_data[51]",
  "spl_data[52]", "spl_data[53]", "spl_data[54]", "spl_data[55]", "spl_data[56]", "spl_data[57]",
  "spl_data[58]", "spl_data[59]", "spl_data[60]", "spl_data[61]", "spl_data[62]"
]
reason = "bits 62 to 46 of a spill request are 0 by the format of the spill link"

[[allow]]
what = "unread_input"
names = [
  "rfl_data[32]", "rfl_data[33]", "rfl_data[34]", "rfl_data[35]", "rfl_data[36]", "rfl_data[37]",
  "rfl_data[38]", "rfl_data[39]", "rfl_data[40]", "rfl_data[41]", "rfl_data[42]", "rfl_data[43]",
  "rfl_data[44]", "rfl_data[45]", "rfl_data[46]", "rfl_data[47]", "rfl_data[48]", "rfl_data[49]",
  "rfl_data[50]", "rfl_data[51]", "rfl_data[52]", "rfl_data[53]", "rfl_data[54]", "rfl_data[55]",
  "rfl_data[56]", "rfl_data[57]", "rfl_data[58]", "rfl_data[59]", "rfl_data[60]", "rfl_data[61]",
  "rfl_data[62]", "rfl_data[63]"
]
reason = "a refill word carries the entry in bits 31 to 0, and the format leaves bits 63 to 32 ignored"

# Power over the workload's steady window
# The steady traffic runs from cycle 843 to 6848, which at 1.0 ns is 843 to 6,848 ns. The window
# inside it has an operation every cycle with full heaps and spill traffic, which is the peak draw
# that the drop limit is set for.
[power]
workload = "test=workload,seed=1,period_ns=1.0"
from_ns = 850
to_ns = 6840
