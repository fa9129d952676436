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
lib = { slow = "build/pqs_tile/views/pqs_tile_SS.lib", typical = "build/pqs_tile/views/pqs_tile_TT.lib", fast = "build/pqs_tile/views/pqs_tile_FF.lib" }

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

# Register handshake between fabric_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_reg_block.acknowledge"]
reason = "four-phase request and acknowledge of the register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_data", "u_ahb_slave.request_write", "u_ahb_slave.request_address"]
reason = "the fabric holds address, data and direction from before it raises the request until the acknowledge returns, and the core reads them only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.read_data"]
to = ["u_ahb_slave.ahb_hrdata"]
reason = "the core loads read_data before it raises the acknowledge and holds it until the request falls; the fabric samples it only on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched by the layout flow after the first global placement"

# Bumps of the 50 um array, centred on the die: VDD_PQ and VSS alternate over the tile rows, VDD and
# VSS over the spine. Each feed point is an M9 strap under a bump's 16 um pad, as
# flow/pqs_top/bump_sources.tcl finds them on the final layout (make top-bumps).
[power]
sources.VDD_PQ = [["M9", 14.000, 28.300], ["M9", 110.000, 28.300], ["M9", 218.000, 28.300], ["M9", 206.000, 28.300], ["M9", 314.000, 28.300], ["M9", 410.000, 28.300], ["M9", 14.000, 128.300], ["M9", 110.000, 128.300], ["M9", 218.000, 128.300], ["M9", 206.000, 128.300], ["M9", 314.000, 128.300], ["M9", 410.000, 128.300]]
sources.VSS = [["M9", 65.000, 28.300], ["M9", 59.000, 28.300], ["M9", 53.000, 28.300], ["M9", 167.000, 28.300], ["M9", 161.000, 28.300], ["M9", 155.000, 28.300], ["M9", 263.000, 28.300], ["M9", 257.000, 28.300], ["M9", 365.000, 28.300], ["M9", 359.000, 28.300], ["M9", 353.000, 28.300], ["M9", 467.000, 28.300], ["M9", 461.000, 28.300], ["M9", 455.000, 28.300], ["M9", 65.000, 78.300], ["M9", 59.000, 78.300], ["M9", 53.000, 78.300], ["M9", 167.000, 78.300], ["M9", 161.000, 78.300], ["M9", 155.000, 78.300], ["M9", 263.000, 78.300], ["M9", 257.000, 78.300], ["M9", 365.000, 78.300], ["M9", 359.000, 78.300], ["M9", 353.000, 78.300], ["M9", 467.000, 78.300], ["M9", 461.000, 78.300], ["M9", 455.000, 78.300], ["M9", 65.000, 128.300], ["M9", 59.000, 128.300], ["M9", 53.000, 128.300], ["M9", 167.000, 128.300], ["M9", 161.000, 128.300], ["M9", 155.000, 128.300], ["M9", 263.000, 128.300], ["M9", 257.000, 128.300], ["M9", 365.000, 128.300], ["M9", 359.000, 128.300], ["M9", 353.000, 128.300], ["M9", 467.000, 128.300], ["M9", 461.000, 128.300], ["M9", 455.000, 128.300]]
sources.VDD = [["M9", 8.000, 78.300], ["M9", 116.000, 78.300], ["M9", 104.000, 78.300], ["M9", 212.000, 78.300], ["M9", 308.000, 78.300], ["M9", 416.000, 78.300], ["M9", 404.000, 78.300]]
