# Heap tile

include = "signoff/pqs_tile.limits.toml"
design = "designs/pqs_tile.json"

[files]
synth = "build/pqs_tile/synth/pqs_tile.v"
def = "build/pqs_tile/final/pqs_tile.def"
gds = "build/pqs_tile/final/pqs_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/pqs_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pqs_tile.sdc"]

# Port budgets at the notch, from the mean clock arrival
# The top's notch registers and clamps sit at the ports and need about 100 ps.
# In shift the scan ports run to the top's scan ports, which take 40% of the shift period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the layout flow after the first global placement"
