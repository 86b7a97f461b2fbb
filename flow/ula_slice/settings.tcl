# Reorder slice floorplan and placement

# Core
# The core is sized so that cells, macros and taps come to about 56% of it
# once scan, the clock tree and repair have added their area (some 20% over
# the synthesized cells). All cells stand in the band between the macro rows,
# so the core is as high as it is wide.
set core_utilization 0.52
set core_aspect 1.0
set core_margin 1.08

# Pin channels by macro. A register file has 213 pins on 33.6 um of edge,
# against 139 on 42 um for a fakeram. These are the least widths; the rows
# share their free width among the channels.
set pin_channels {fakeram_256x64 7.0 fakeregfile_128x64 9.0}
set spread_channels 1
set macro_halo 2.0

# Macro rows along the south and north edges, listed west to east
# An item is an instance pattern or a master name, taken in name order, with
# an orientation of its own after a colon, and a "|" splits a row into groups
# with gaps between them. The south row stands upright and the north row is
# mirrored (MX), so the address, control and write-data pins at the top of
# each macro face the logic band. The rows have no gaps. The window's read
# mux takes every bit from all eight banks. Placed in gaps between the
# macros, it draws read data across the macros in between, where M2 and M4
# are blocked, and global routing overflows in 1,400 to 2,500 GCells
# (runs/slice_route_floorplan.rst). Without gaps it stands in the band, which
# every bank reaches up or down its own channel. The state register file
# leads the south row, next to the input edge where S1 reads it.
set macro_rows {
  south R0 {fakeregfile_128x64 fakeram_256x64 fakeram_256x64 fakeram_256x64 fakeram_256x64}
  north MX {fakeram_256x64 fakeram_256x64 fakeram_256x64 fakeram_256x64}
}

# Supply straps on M5
# The straps are the partition's supply pins, and the top's M8 straps reach
# them through stacked vias where the two cross. A single 0.12 um pair every
# 5.4 um leaves the top 3 to 5% of drop at the slices, most of it along the
# straps and in the one column of cuts that a 0.12 um strap takes. Two pairs
# of 0.312 um straps in that pitch give each rail 0.624 um of M5 and room for
# three columns of cuts on each strap. 0.312 um is an odd multiple of 24 nm
# and one of the kit's M5 widths.
set supply_straps {width 0.312 spacing 0.072 pitch 2.7 offset 0.3}
set clear_pin_channels 1

# Pins by interface
# The input link and the expiry mark pins enter on the west edge and the
# output link leaves on the east, each over the logic band. Clock, reset, register port, scan and the
# walk flag come in at the middle of the north edge, which faces the top's
# horizontal channel in both rows of slices (the north row is mirrored), and
# the clock pin stands at the middle so that the top's arms to the west and
# east slices are equal.
set pin_groups {
  west  {0 1}     {in_valid in_ready in_desc* mark mark_bearer* held_upstream marked_upstream}
  east  {0 1}     {out_valid out_ready out_desc*}
  north {0.3 0.7} {cfg_req cfg_write cfg_addr* cfg_wdata* rst_n scan_en scan_in* scan_out* out_init_done cfg_ack cfg_err cfg_rdata*}
}
set clock_pin {north 0.5}

# Clock wire spacing
# The tree builder gives the root net of each clock tree double spacing, 171
# nets here with the cache entries' 64 gates. With them, global routing keeps
# overflow at the mouths of the middle banks' pin channels through 50
# iterations and then drops the rule one net per 50 more (GRT-0273).
# Without it the route has no overflow after 33 iterations.
set clock_ndr 0

# Scan
set scan_chains 4
set scan_chain_limit 1500

# Placement
# Cells stand at half the usual density for 10 um in front of each macro's
# pin-channel mouth, from 8 um west of the macro's pin edge to 6 um east.
# Without it, global routing overflows at the mouths of banks 1, 5 and 6
# with a quarter of each layer held back, and with a fifth the detailed
# router keeps 160 to 330 faults at bank 6's mouth after 40 iterations.
set place_density 0.60
set channel_mouth {west 8 east 6 depth 10 density 50}

# Buffers that drive an SRAM pin get four sites of padding on each side
# while they are legalized. Without it the 26 slew buffers of bank 5's write
# data stand packed at its pin channel's mouth, and the router keeps spacing
# faults at that SRAM's corner (runs/slice_route_macro_edges.rst). The
# padding takes the buffers within 4 um of the channels' corners from 36 to
# 18 at bank 5 and from 41 to 29 at bank 1, with the same cells and slack.
set macro_driver_padding 4
