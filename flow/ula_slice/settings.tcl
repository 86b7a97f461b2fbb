# Reorder slice floorplan and placement

# Core
# Height over width follows the top's 2 x 2 block of slices in its outline.
set core_utilization 0.56
set core_aspect 0.91
set core_margin 1.08

# Pin channels by macro. A register file has 213 pins on 33.6 um of edge,
# against 139 on 42 um for a fakeram. With channels of 6 and 4 um, the read
# and write data of the south row, 128 nets along most of the channel, filled
# its vertical tracks, and global routing overflowed over the macros beside
# it, so the channels are 9 and 7 um.
set pin_channels {fakeram_256x64 7.0 fakeregfile_128x64 9.0}
set macro_halo 2.0

# Macro rows along the south and north edges, listed west to east
# An item is an instance pattern or a master name, taken in name order, and a
# "|" sends the rest of the row to the east edge. The south row stands upright
# and the north row is mirrored (MX), so the address, control and write-data
# pins at the top of each macro face the logic band. Turned the other way,
# with the read data facing the band, the write data, addresses and SRAM
# clocks ran down the pin channels, and global routing overflowed in 650
# GCells at the macro edges. The state register file leads the south row,
# next to the input edge where S1 reads it. The north row is split around
# the middle of the edge, where the control pins come in. The south row is
# split too: unsplit, it left a free corner east of bank 3 where the output
# queue went, and the banks' read data overflowed over it.
set macro_rows {
  south R0 {fakeregfile_128x64 fakeram_256x64 fakeram_256x64 | fakeram_256x64 fakeram_256x64}
  north MX {fakeram_256x64 fakeram_256x64 | fakeram_256x64 fakeram_256x64}
}

# Pins by interface
# The input link enters on the west edge and the output link leaves on the
# east, each over the logic band. Clock, reset, register port, scan and the
# walk flag come in at the middle of the north edge, which faces the top's
# horizontal channel in both rows of slices (the north row is mirrored), and
# the clock pin stands at the middle so that the top's arms to the west and
# east slices are equal.
set pin_groups {
  west  {0 1}     {in_valid in_ready in_desc*}
  east  {0 1}     {out_valid out_ready out_desc*}
  north gap       {cfg_req cfg_write cfg_addr* cfg_wdata* rst_n scan_en scan_in* scan_out* out_init_done cfg_ack cfg_err cfg_rdata*}
}
set clock_pin {north 0.5}

# Scan
set scan_chains 4
set scan_chain_limit 1500

# Placement
set place_density 0.60
