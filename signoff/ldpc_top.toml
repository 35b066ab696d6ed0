# ldpc_top, with sixteen hardened engines and 64 frame SRAMs
include = "signoff/ldpc_top.limits.toml"
design = "design.json"

[files]
synth = "build/ldpc_top/synth/ldpc_top.v"
def = "build/ldpc_top/layout/final.def"
gds = "build/ldpc_top/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldpc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_top.shift.sdc"]

# The platform's own model of this SRAM has other ports, so the project's model stands in.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/memory/fakeregfile_128x64.sv"]

[[macro]]
name = "ldpc_engine"
lef = "build/ldpc_engine/views/ldpc_engine.lef"
gds = "build/ldpc_engine/layout/final.gds"
lib = { slow = "build/ldpc_engine/views/ldpc_engine_SS.lib", typical = "build/ldpc_engine/views/ldpc_engine_TT.lib", fast = "build/ldpc_engine/views/ldpc_engine_FF.lib" }

# Budgets of the ports that the specification's limits leave open. The core reset and scan
# ports enter at the west edge into a first register there and take the ingress budget
# (chain 16 and the AXI reset take the AXI4-Lite one in the SDC, which is longer). In shift
# every port keeps its functional budget.
[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 1.290]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[inserted]]
hold = { scan_en = 0, "ldpc_engine/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low. Each engine's scan input, which the RTL takes from scan_in[k], is then fed from the top's part of chain k, and the engine reads it only while scan_en is high"

# The register map has no field above bit 18 of a write.
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
         "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]",
         "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register of the map has a field above bit 18, so those write-data bits are never stored"

# The slave answers OKAY or SLVERR only, never EXOKAY or DECERR.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI4-Lite responses here are OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"
