# Scheduler top, 1 GHz grade: the release 1.2 function laid out again around pqs_tile_1000

include = "signoff/pqs_top_1000.limits.toml"
design = "designs/pqs_top_1000$runs.json"
patience = 3

# -D runs=_crossing gives the bench the locked crossing run alone, for its gate simulation
[vars]
runs = ""

# The patched RTL's synthesis at 1.0 ns, and the grade's final layout
[files]
synth = "build/pqs_top_1000/synth/pqs_top.v"
def = "build/pqs_top_1000/final/pqs_top.def"
gds = "build/pqs_top_1000/final/pqs_top.gds"

# The bench takes twelve runs at most: the locked bench's eleven runs that keep test_mode low but
# crossing, and leave_scan from a random start. crossing and two more starts of leave_scan run on the
# patched RTL here, for coverage and mutants.
[[extra_bench]]
top = "pqs_top_tb"
files = ["build/pqs_top_eco/src/tb/pqs_top_tb.sv"]
plusargs = [
  "+test=crossing +seed=11 +period_ns=1.0",
  "+test=leave_scan +seed=22 +verilator+rand+reset+2 +verilator+seed+22 +period_ns=1.0",
  "+test=leave_scan +seed=23 +verilator+rand+reset+2 +verilator+seed+23 +period_ns=1.0"
]

# The release 1.1 tile reset, put back into the patched RTL copy, must fail the testbench
[[fault]]
patch = "tests/cases/eco_release_1_1_reset.patch"
fails = "bench"

# The grade's tile, judged by its own sign-off run
[[macro]]
name = "pqs_tile"
lef = "build/pqs_tile_1000/views/pqs_tile.lef"
gds = "build/pqs_tile_1000/final/pqs_tile.gds"
lib = { slow = "build/pqs_tile_1000/views/pqs_tile_SS.lib", typical = "build/pqs_tile_1000/views/pqs_tile_TT.lib", fast = "build/pqs_tile_1000/views/pqs_tile_FF.lib" }
report = "build/signoff/pqs_tile_1000/report.json"

# The grade's period and port budgets, as flow/pqs_top_1000/config.mk gives them to the layout
[[mode]]
name = "func"
sdc = ["constraints/pqs_top.sdc"]
vars = { PQS_CORE_PERIOD = "1000", PQS_INSERT_BUDGET = "545", PQS_EXTRACT_BUDGET = "502", PQS_MEMORY_BUDGET = "451" }

[[mode]]
name = "func_off"
sdc = ["constraints/pqs_top.sdc"]
vars = { PQS_CORE_PERIOD = "1000", PQS_INSERT_BUDGET = "545", PQS_EXTRACT_BUDGET = "502", PQS_MEMORY_BUDGET = "451" }

[[mode]]
name = "shift"
sdc = ["constraints/pqs_top.sdc"]
vars = { PQS_CORE_PERIOD = "1000", PQS_INSERT_BUDGET = "545", PQS_EXTRACT_BUDGET = "502", PQS_MEMORY_BUDGET = "451" }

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

# Fixed and reserved bits of the AHB-Lite response and the memory link (Sapele-PQS Interface, Formats)
[[allow]]
what = "constant_output"
names = [
  "ahb_hresp"
]
reason = "every transfer completes with an OKAY response, so ahb_hresp is tied to 0"

[[allow]]
what = "constant_output"
names = [
  "mem_req_data[32]", "mem_req_data[33]", "mem_req_data[34]", "mem_req_data[35]", "mem_req_data[36]",
  "mem_req_data[37]", "mem_req_data[38]", "mem_req_data[39]", "mem_req_data[40]", "mem_req_data[41]",
  "mem_req_data[42]", "mem_req_data[43]", "mem_req_data[44]", "mem_req_data[45]", "mem_req_data[46]",
  "mem_req_data[47]", "mem_req_data[48]", "mem_req_data[49]", "mem_req_data[50]", "mem_req_data[51]",
  "mem_req_data[52]", "mem_req_data[53]", "mem_req_data[54]", "mem_req_data[55]", "mem_req_data[56]",
  "mem_req_data[57]", "mem_req_data[58]", "mem_req_data[59]", "mem_req_data[60]", "mem_req_data[61]",
  "mem_req_data[62]", "mem_req_data[63]"
]
reason = "the upper half of a request's write word is 0, since a memory word holds {32'h0, key, handle}"

[[allow]]
what = "constant_output"
names = [
  "mem_req_data[64]", "mem_req_data[65]", "mem_req_data[66]"
]
reason = "a request's byte address is a multiple of the 8-byte memory word, so its three low bits are 0"

[[allow]]
what = "constant_output"
names = [
  "mem_req_data[101]", "mem_req_data[102]", "mem_req_data[103]", "mem_req_data[104]", "mem_req_data[105]",
  "mem_req_data[106]", "mem_req_data[107]", "mem_req_data[108]", "mem_req_data[109]", "mem_req_data[110]",
  "mem_req_data[111]", "mem_req_data[112]", "mem_req_data[113]", "mem_req_data[114]", "mem_req_data[115]",
  "mem_req_data[116]", "mem_req_data[117]", "mem_req_data[118]", "mem_req_data[119]", "mem_req_data[120]",
  "mem_req_data[121]", "mem_req_data[122]", "mem_req_data[123]", "mem_req_data[124]", "mem_req_data[125]",
  "mem_req_data[126]", "mem_req_data[127]"
]
reason = "request bits 127 to 101 are reserved and driven 0"

[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]",
  "ahb_htrans[0]"
]
reason = "every access is a 32-bit word access at ahb_haddr[11:2], whatever ahb_hsize says, and NONSEQ and SEQ transfers are taken alike"

[[allow]]
what = "unread_input"
names = [
  "mem_rsp_data[32]", "mem_rsp_data[33]", "mem_rsp_data[34]", "mem_rsp_data[35]", "mem_rsp_data[36]",
  "mem_rsp_data[37]", "mem_rsp_data[38]", "mem_rsp_data[39]", "mem_rsp_data[40]", "mem_rsp_data[41]",
  "mem_rsp_data[42]", "mem_rsp_data[43]", "mem_rsp_data[44]", "mem_rsp_data[45]", "mem_rsp_data[46]",
  "mem_rsp_data[47]", "mem_rsp_data[48]", "mem_rsp_data[49]", "mem_rsp_data[50]", "mem_rsp_data[51]",
  "mem_rsp_data[52]", "mem_rsp_data[53]", "mem_rsp_data[54]", "mem_rsp_data[55]", "mem_rsp_data[56]",
  "mem_rsp_data[57]", "mem_rsp_data[58]", "mem_rsp_data[59]", "mem_rsp_data[60]", "mem_rsp_data[61]",
  "mem_rsp_data[62]", "mem_rsp_data[63]"
]
reason = "the upper half of a read word is 0 by the memory word's format, and the tiles take an entry from its lower half"

[[allow]]
what = "unread_input"
names = [
  "mem_rsp_data[68]", "mem_rsp_data[69]", "mem_rsp_data[70]", "mem_rsp_data[71]", "mem_rsp_data[72]",
  "mem_rsp_data[73]", "mem_rsp_data[74]", "mem_rsp_data[75]", "mem_rsp_data[76]", "mem_rsp_data[77]",
  "mem_rsp_data[78]", "mem_rsp_data[79]", "mem_rsp_data[80]", "mem_rsp_data[81]", "mem_rsp_data[82]",
  "mem_rsp_data[83]", "mem_rsp_data[84]", "mem_rsp_data[85]", "mem_rsp_data[86]", "mem_rsp_data[87]",
  "mem_rsp_data[88]", "mem_rsp_data[89]", "mem_rsp_data[90]", "mem_rsp_data[91]", "mem_rsp_data[92]",
  "mem_rsp_data[93]", "mem_rsp_data[94]", "mem_rsp_data[95]", "mem_rsp_data[96]", "mem_rsp_data[97]",
  "mem_rsp_data[98]", "mem_rsp_data[99]", "mem_rsp_data[100]", "mem_rsp_data[101]", "mem_rsp_data[102]",
  "mem_rsp_data[103]", "mem_rsp_data[104]", "mem_rsp_data[105]", "mem_rsp_data[106]", "mem_rsp_data[107]",
  "mem_rsp_data[108]", "mem_rsp_data[109]", "mem_rsp_data[110]", "mem_rsp_data[111]", "mem_rsp_data[112]",
  "mem_rsp_data[113]", "mem_rsp_data[114]", "mem_rsp_data[115]", "mem_rsp_data[116]", "mem_rsp_data[117]",
  "mem_rsp_data[118]", "mem_rsp_data[119]", "mem_rsp_data[120]", "mem_rsp_data[121]", "mem_rsp_data[122]",
  "mem_rsp_data[123]", "mem_rsp_data[124]", "mem_rsp_data[125]", "mem_rsp_data[126]", "mem_rsp_data[127]"
]
reason = "response bits 127 to 68 are ignored by the format of the memory link"

# Bumps of the 50 um array, centred on the die: VDD_PQ and VSS alternate over the tile rows, VDD and
# VSS over the spine. Each feed point is an M9 strap under a bump's 16 um pad, as
# flow/pqs_top/bump_sources.tcl finds them on the final layout (make top-bumps).
# Power and drop come from the workload's steady window, which the bench prints. Four inserts and
# four extracts are offered every cycle there, with full heaps and spill traffic, which is the
# peak draw that the drop limit is set for. Set-up, prefill and drain are left out.
[power]
workload = "test=workload,seed=1,period_ns=1.0"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD_PQ = [["M9", 14.000, 28.300], ["M9", 110.000, 28.300], ["M9", 218.000, 28.300], ["M9", 206.000, 28.300], ["M9", 314.000, 28.300], ["M9", 410.000, 28.300], ["M9", 14.000, 128.300], ["M9", 110.000, 128.300], ["M9", 218.000, 128.300], ["M9", 206.000, 128.300], ["M9", 314.000, 128.300], ["M9", 410.000, 128.300]]
sources.VSS = [["M9", 65.000, 28.300], ["M9", 59.000, 28.300], ["M9", 53.000, 28.300], ["M9", 167.000, 28.300], ["M9", 161.000, 28.300], ["M9", 155.000, 28.300], ["M9", 263.000, 28.300], ["M9", 257.000, 28.300], ["M9", 365.000, 28.300], ["M9", 359.000, 28.300], ["M9", 353.000, 28.300], ["M9", 467.000, 28.300], ["M9", 461.000, 28.300], ["M9", 455.000, 28.300], ["M9", 65.000, 78.300], ["M9", 59.000, 78.300], ["M9", 53.000, 78.300], ["M9", 167.000, 78.300], ["M9", 161.000, 78.300], ["M9", 155.000, 78.300], ["M9", 263.000, 78.300], ["M9", 257.000, 78.300], ["M9", 365.000, 78.300], ["M9", 359.000, 78.300], ["M9", 353.000, 78.300], ["M9", 467.000, 78.300], ["M9", 461.000, 78.300], ["M9", 455.000, 78.300], ["M9", 65.000, 128.300], ["M9", 59.000, 128.300], ["M9", 53.000, 128.300], ["M9", 167.000, 128.300], ["M9", 161.000, 128.300], ["M9", 155.000, 128.300], ["M9", 263.000, 128.300], ["M9", 257.000, 128.300], ["M9", 365.000, 128.300], ["M9", 359.000, 128.300], ["M9", 353.000, 128.300], ["M9", 467.000, 128.300], ["M9", 461.000, 128.300], ["M9", 455.000, 128.300]]
sources.VDD = [["M9", 8.000, 78.300], ["M9", 116.000, 78.300], ["M9", 104.000, 78.300], ["M9", 212.000, 78.300], ["M9", 308.000, 78.300], ["M9", 416.000, 78.300], ["M9", 404.000, 78.300]]
