# Scheduler top with eight hardened tiles

include = "signoff/pqs_top.limits.toml"
design = "designs/pqs_top.json"
patience = 3

[files]
synth = "build/pqs_top/synth/pqs_top.v"
def = "build/pqs_top/final/pqs_top.def"
gds = "build/pqs_top/final/pqs_top.gds"

[[macro]]
name = "pqs_tile"
lef = "build/pqs_tile/views/pqs_tile.lef"
gds = "build/pqs_tile/final/pqs_tile.gds"
lib = { slow = "build/pqs_tile/views/pqs_tile_SS.lib", fast = "build/pqs_tile/views/pqs_tile_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pqs_top.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/pqs_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pqs_top.sdc"]

# Resets, the regulator acknowledge and the register handshake
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "fabric_rst_n"]
modes = ["func", "func_off"]
reason = "asynchronous reset inputs, each synchronized by two flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_ack"]
reason = "the regulator's acknowledge is asynchronous to clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched by the layout flow after the first global placement"
