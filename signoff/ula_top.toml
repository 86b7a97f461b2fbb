# Rajang-ULA top, with the slices and the encapsulator as hardened partitions
include = ["signoff/ula_top.limits.toml", "signoff/ula_top.bumps.toml"]
design = "design.json"

# The partitions' routed views; -D points them at the placed views for an
# early run
[vars]
slice_views = "build/ula_slice/views_routed"
encap_views = "build/ula_encap/views_routed"

[files]
synth = "build/ula_top/1_synth.v"
odb = "build/ula_top/6_final.odb"
gds = "build/ula_top/6_final.gds"

# Modes, from one SDC that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/ula_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ula_top.sdc"]

# Port drivers and loads, and the budgets that the specification leaves to
# the project: the reset and the scan ports, and every port in shift
[[timing.port]]
name = "*"
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Partitions, by the views of their own layouts
[[macro]]
name = "ula_slice"
lef = "$slice_views/ula_slice.lef"
gds = "build/ula_slice/6_final.gds"
lib = { slow = "$slice_views/ula_slice_slow.lib", typical = "$slice_views/ula_slice_typical.lib", fast = "$slice_views/ula_slice_fast.lib" }

[[macro]]
name = "ula_encap"
lef = "$encap_views/ula_encap.lef"
gds = "build/ula_encap/6_final.gds"
lib = { slow = "$encap_views/ula_encap_slow.lib", typical = "$encap_views/ula_encap_typical.lib", fast = "$encap_views/ula_encap_fast.lib" }

# SRAMs inside the partitions, with the project's simulation models
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Scan is stitched in the layout. scan_out bits 0 to 3 move from their tie
# cells to the ends of the top's own chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops and chains are added after synthesis"

# Descriptor bits that the interface reserves
[[allow]]
what = "unread_input"
names = ["leg0_desc[91]", "leg0_desc[92]", "leg0_desc[93]", "leg0_desc[94]", "leg0_desc[95]", "leg1_desc[91]", "leg1_desc[92]", "leg1_desc[93]", "leg1_desc[94]", "leg1_desc[95]", "leg2_desc[91]", "leg2_desc[92]", "leg2_desc[93]", "leg2_desc[94]", "leg2_desc[95]", "leg3_desc[91]", "leg3_desc[92]", "leg3_desc[93]", "leg3_desc[94]", "leg3_desc[95]"]
reason = "descriptor bits 95:91 are reserved and ignored on input"

[[allow]]
what = "constant_output"
names = ["egr_desc[91]", "egr_desc[92]", "egr_desc[93]", "egr_desc[94]", "egr_desc[95]"]
reason = "descriptor bits 95:91 are reserved and zero on egress"
