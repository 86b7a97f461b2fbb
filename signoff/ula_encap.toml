# Encapsulator sign-off
include = "signoff/ula_encap.limits.toml"
design = "designs/ula_encap.json"

[files]
synth = "build/ula_encap/1_synth.v"
odb = "build/ula_encap/6_final.odb"
gds = "build/ula_encap/6_final.gds"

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
sdc = ["constraints/ula_encap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ula_encap.sdc"]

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

# Reserved descriptor bits are ignored on input and zero on egress, and the
# fixed fields of the outer header are ties (header octet 0 is in bits 351:344)
[[allow]]
what = "unread_input"
names = ["in_desc[92]", "in_desc[93]", "in_desc[94]", "in_desc[95]"]
reason = "reserved descriptor bits, ignored on input"

[[allow]]
what = "constant_output"
names = [
  "out_desc[92]", "out_desc[93]", "out_desc[94]", "out_desc[95]",
  # octet 0, version 4 and header length 5
  "out_hdr[351]", "out_hdr[350]", "out_hdr[349]", "out_hdr[348]", "out_hdr[347]", "out_hdr[346]", "out_hdr[345]", "out_hdr[344]",
  # octet 1, ECN
  "out_hdr[337]", "out_hdr[336]",
  # octets 4 to 7, identification, flags and fragment offset
  "out_hdr[319]", "out_hdr[318]", "out_hdr[317]", "out_hdr[316]", "out_hdr[315]", "out_hdr[314]", "out_hdr[313]", "out_hdr[312]",
  "out_hdr[311]", "out_hdr[310]", "out_hdr[309]", "out_hdr[308]", "out_hdr[307]", "out_hdr[306]", "out_hdr[305]", "out_hdr[304]",
  "out_hdr[303]", "out_hdr[302]", "out_hdr[301]", "out_hdr[300]", "out_hdr[299]", "out_hdr[298]", "out_hdr[297]", "out_hdr[296]",
  "out_hdr[295]", "out_hdr[294]", "out_hdr[293]", "out_hdr[292]", "out_hdr[291]", "out_hdr[290]", "out_hdr[289]", "out_hdr[288]",
  # octet 9, protocol 17
  "out_hdr[279]", "out_hdr[278]", "out_hdr[277]", "out_hdr[276]", "out_hdr[275]", "out_hdr[274]", "out_hdr[273]", "out_hdr[272]",
  # octets 22 and 23, UDP destination port 2152
  "out_hdr[175]", "out_hdr[174]", "out_hdr[173]", "out_hdr[172]", "out_hdr[171]", "out_hdr[170]", "out_hdr[169]", "out_hdr[168]",
  "out_hdr[167]", "out_hdr[166]", "out_hdr[165]", "out_hdr[164]", "out_hdr[163]", "out_hdr[162]", "out_hdr[161]", "out_hdr[160]",
  # octets 26 and 27, UDP checksum zero
  "out_hdr[143]", "out_hdr[142]", "out_hdr[141]", "out_hdr[140]", "out_hdr[139]", "out_hdr[138]", "out_hdr[137]", "out_hdr[136]",
  "out_hdr[135]", "out_hdr[134]", "out_hdr[133]", "out_hdr[132]", "out_hdr[131]", "out_hdr[130]", "out_hdr[129]", "out_hdr[128]",
  # octets 28 and 29, GTP-U flags and message type
  "out_hdr[127]", "out_hdr[126]", "out_hdr[125]", "out_hdr[124]", "out_hdr[123]", "out_hdr[122]", "out_hdr[121]", "out_hdr[120]",
  "out_hdr[119]", "out_hdr[118]", "out_hdr[117]", "out_hdr[116]", "out_hdr[115]", "out_hdr[114]", "out_hdr[113]", "out_hdr[112]",
  # octets 36 to 41 and the top of octet 42, sequence and N-PDU numbers,
  # extension header type, container length, PDU type and spare bits
  "out_hdr[63]", "out_hdr[62]", "out_hdr[61]", "out_hdr[60]", "out_hdr[59]", "out_hdr[58]", "out_hdr[57]", "out_hdr[56]",
  "out_hdr[55]", "out_hdr[54]", "out_hdr[53]", "out_hdr[52]", "out_hdr[51]", "out_hdr[50]", "out_hdr[49]", "out_hdr[48]",
  "out_hdr[47]", "out_hdr[46]", "out_hdr[45]", "out_hdr[44]", "out_hdr[43]", "out_hdr[42]", "out_hdr[41]", "out_hdr[40]",
  "out_hdr[39]", "out_hdr[38]", "out_hdr[37]", "out_hdr[36]", "out_hdr[35]", "out_hdr[34]", "out_hdr[33]", "out_hdr[32]",
  "out_hdr[31]", "out_hdr[30]", "out_hdr[29]", "out_hdr[28]", "out_hdr[27]", "out_hdr[26]", "out_hdr[25]", "out_hdr[24]",
  "out_hdr[23]", "out_hdr[22]", "out_hdr[21]", "out_hdr[20]", "out_hdr[19]", "out_hdr[18]", "out_hdr[17]", "out_hdr[16]",
  "out_hdr[15]", "out_hdr[14]",
  # octet 43, no next extension header
  "out_hdr[7]", "out_hdr[6]", "out_hdr[5]", "out_hdr[4]", "out_hdr[3]", "out_hdr[2]", "out_hdr[1]", "out_hdr[0]",
]
reason = "reserved descriptor bits, zero on egress, and the fixed fields of the IPv4, UDP and GTP-U header"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_128x64 = 3.0
