# ldpc_engine, the hardened decoding partition
include = "signoff/ldpc_engine.limits.toml"
design = "designs/ldpc_engine.json"

# The routed engine's timing audit (port budgets against the tree) took over the stock hour.
# On the rebuilt layout it had reached its last part, the register rows, when three hours ran
# out in two whole runs (runs/signoff_whole.rst), so each tool gets four.
patience = 4

[files]
synth = "build/ldpc_engine/synth/ldpc_engine.v"
def = "build/ldpc_engine/layout/final.def"
gds = "build/ldpc_engine/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldpc_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_engine.shift.sdc"]

# The top's testbench reaches the engine only through the stream buffers and SRAMs, which
# take egr_last and the write port with their strobes alone and sts_busy as a clock enable.
# This bench drives the engine's own ports and holds those outputs to their rules.
[[extra_bench]]
top = "ldpc_engine_tb"
files = ["rtl/memory/ldpc_frame_ram.sv", "tb/engine/ldpc_engine_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=ports"]

# The engine holds no SRAM, but the top's testbench that tests it in place does.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/memory/fakeregfile_128x64.sv"]

# Port budgets, derived in the SDC from the top's floorplan: top registers face the engine's
# pin edge across a short wire, and SRAM read data arrive after the SRAM's clock-to-output.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]

[[timing.port]]
name = "mem_rdata*"
input_ns = [0.0, 0.350]

[[timing.port]]
name = "mem_*"
output_ns = [0.0, 0.200]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"

# Entry 7 of the threshold table is the last one, so a weight above every earlier limit takes its
# threshold whatever its own limit says, and the engine never reads those bits.
[[allow]]
what = "unread_input"
names = ["cfg_threshold_table[98]", "cfg_threshold_table[99]", "cfg_threshold_table[100]",
         "cfg_threshold_table[101]", "cfg_threshold_table[102]", "cfg_threshold_table[103]",
         "cfg_threshold_table[104]", "cfg_threshold_table[105]", "cfg_threshold_table[106]",
         "cfg_threshold_table[107]", "cfg_threshold_table[108]"]
reason = "the weight limit of table entry 7 has no effect: a weight above the limits of entries 0 to 6 takes entry 7's threshold in any case"
