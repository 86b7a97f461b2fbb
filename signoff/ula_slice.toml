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

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_128x64 = 3.0
