include = "signoff/dru.limits.toml"
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/synth/dru.v"
def = "$build/flow/11_route.def"
gds = "$build/flow/dru.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Bumps on a 50 um pitch from half a pitch inside the die's lower left corner, VDD and VSS alternating as on a
# checkerboard. Each feeds its net at the bump's height on the M9 strap of that net nearest its centre. The
# straps follow the power grid's pitch, and these points move with it.
[power]
sources.VDD = [
  ["M9", 27.28, 25.0], ["M9", 124.48, 25.0],
  ["M9", 70.48, 75.0], ["M9", 178.48, 75.0],
  ["M9", 27.28, 125.0], ["M9", 124.48, 125.0],
  ["M9", 70.48, 175.0], ["M9", 178.48, 175.0],
  ["M9", 27.28, 225.0], ["M9", 124.48, 225.0],
]
sources.VSS = [
  ["M9", 78.68, 25.0], ["M9", 175.88, 25.0],
  ["M9", 24.68, 75.0], ["M9", 121.88, 75.0],
  ["M9", 78.68, 125.0], ["M9", 175.88, 125.0],
  ["M9", 24.68, 175.0], ["M9", 121.88, 175.0],
  ["M9", 78.68, 225.0], ["M9", 175.88, 225.0],
]

# macros without a model in the kit
[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# ports that the interface specification fixes
[[allow]]
what = "constant_output"
names = [
  "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
  "axi_arburst", "axi_arcache", "axi_arprot", "axi_arsize", "axi_arid", "axi_arlen[4]", "axi_arlen[5]",
  "axi_arlen[6]", "axi_arlen[7]", "axi_awburst", "axi_awcache", "axi_awprot", "axi_awsize", "axi_awid",
  "axi_awlen", "axi_wlast"
]
reason = "reads are line-aligned INCR bursts of at most 16 beats and writes single INCR beats, all with ID 0, cache 0011 and prot 000, as the interface specification states"

[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]",
  "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]",
  "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]",
  "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]",
  "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hprot", "ahb_hsize", "ahb_htrans[0]", "axi_rid",
  "axi_bid", "axi_rlast", "desc_data[166]", "desc_data[167]", "desc_data[168]", "desc_data[169]",
  "desc_data[170]", "desc_data[171]", "desc_data[172]", "desc_data[173]", "desc_data[174]", "desc_data[175]",
  "desc_data[192]", "desc_data[193]", "desc_data[194]", "desc_data[195]", "desc_data[196]", "desc_data[197]",
  "desc_data[198]", "desc_data[199]", "desc_data[200]", "desc_data[201]", "desc_data[202]", "desc_data[203]",
  "desc_data[204]", "desc_data[205]", "desc_data[206]", "desc_data[207]", "desc_data[208]", "desc_data[209]",
  "desc_data[210]", "desc_data[211]", "desc_data[212]", "desc_data[213]", "desc_data[214]", "desc_data[215]",
  "desc_data[216]", "desc_data[217]", "desc_data[218]", "desc_data[219]", "desc_data[220]", "desc_data[221]",
  "desc_data[222]", "desc_data[223]", "desc_data[224]", "desc_data[225]", "desc_data[226]", "desc_data[227]",
  "desc_data[228]", "desc_data[229]", "desc_data[230]", "desc_data[231]", "desc_data[232]", "desc_data[233]",
  "desc_data[234]", "desc_data[235]", "desc_data[236]", "desc_data[237]", "desc_data[238]", "desc_data[239]",
  "desc_data[240]", "desc_data[241]", "desc_data[242]", "desc_data[243]", "desc_data[244]", "desc_data[245]",
  "desc_data[246]", "desc_data[247]", "desc_data[248]", "desc_data[249]", "desc_data[250]", "desc_data[251]",
  "desc_data[252]", "desc_data[253]", "desc_data[254]", "desc_data[255]"
]
reason = "word accesses within an 8-bit register map, one AXI4 ID with beats counted by staging credit, and the reserved descriptor fields, as the interface specification states"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "asynchronous core reset into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.stage1"]
reason = "asynchronous fabric reset into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2", "u_fabric_reset_sync.stage2"]
reason = "each domain's synchronized reset reaches the other domain through a two-flop synchronizer of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_core.ack_toggle", "u_csr.u_fabric.request_toggle"]
reason = "request and acknowledge toggles of the command and status handshake"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_core.response_data"]
to = ["u_csr.u_fabric.ahb_hrdata"]
reason = "status word held stable until the fabric takes it on the synchronized acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_fabric.request_stream", "u_csr.u_fabric.request_status", "u_csr.u_fabric.request_op", "u_csr.u_fabric.request_addr"]
reason = "command and request word held stable until the acknowledge returns; the core takes it on the synchronized request toggle"
