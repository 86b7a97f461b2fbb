# Reorder slice sign-off
include = "signoff/ula_slice.limits.toml"
design = "designs/ula_slice.json"

[files]
synth = "build/ula_slice/1_synth.v"
odb = "build/ula_slice/6_final.odb"
gds = "build/ula_slice/6_final.gds"

# Partition budgets: 600 ps each way from the mean clock arrival, which leaves
# the top about 450 ps of wire after its launch flop
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

# The SDC picks its clock and scan_en from the mode name
[[mode]]
name = "func"
sdc = ["constraints/ula_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ula_slice.sdc"]

# The project's own models: the kit's fakeregfile model has single-port pins
# and both kit models OR a write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after global placement"

# Ports that the interface reserves
[[allow]]
what = "unread_input"
names = [
  "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]",
  "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
  "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
  "in_desc[92]", "in_desc[93]", "in_desc[94]", "in_desc[95]",
]
reason = "the slice's registers take write data bits 17:0 and bits 31:18 are reserved; descriptor bits 95:92 are reserved and ignored on input"

[[allow]]
what = "constant_output"
names = ["out_desc[92]", "out_desc[93]", "out_desc[94]", "out_desc[95]"]
reason = "reserved descriptor bits, zero towards the merge"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_128x64 = 3.0
