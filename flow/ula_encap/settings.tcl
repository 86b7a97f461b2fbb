# Encapsulator floorplan and placement

# Core
# The width follows the macro rows, one at each end, and the height the area.
# Scan, the clock tree, repair and hold buffers take a core sized at 56% of
# the synthesized cells and macros to 59.1% (ula_encap_final_4), so it is
# sized at 53% to end near 56%.
set core_utilization 0.53
set core_aspect 1.5
set core_margin 1.08

# Pin channels by macro. A register file has 213 pins on 33.6 um of edge,
# against 139 on 42 um for a fakeram, and 4 um channels overflow in global
# routing, so it gets 6 um.
set pin_channels {fakeram_256x64 4.0 fakeregfile_128x64 6.0}
set macro_halo 2.0

# Macro rows along the south and north edges, listed west to east
# An item is an instance pattern or a master name, taken in name order, and a
# "|" sends the rest of the row to the east edge. The south row stands upright
# and the north row is mirrored (MX), so the address, control and write-data
# pins at the top of each macro face the logic band. Each row holds one tunnel
# way and one QoS bank, read in E1 near the input edge, and two counter banks
# towards the output edge, where the counters are updated.
set macro_rows {
  south R0 {*u_tunnel0.* *u_tunnel1.* *u_qos0.* *u_counter0.* *u_counter1.*}
  north MX {*u_tunnel2.* *u_tunnel3.* *u_qos1.* *u_counter2.* *u_counter3.*}
}

# Supply straps on M5
# The top reads its largest drop at the encapsulator, which draws the most
# current through the smallest outline. Three pairs of 0.408 um straps in
# each 5.4 um give each rail 1.224 um of M5, and each strap takes three or
# four columns of cuts from the top. 0.408 um is the widest of the kit's M5
# widths under the deck's 0.48 um limit.
#
# These straps cover half of M5. Laid over the 4 um pin channels too, they
# leave the global route 451 overflows along the inner edges of the SRAM
# rows, so they stay out of the channels.
set supply_straps {width 0.408 spacing 0.072 pitch 1.8 offset 0.3}
set clear_pin_channels 1

# Pins by interface
# The input link and the control group share the west edge, which faces the
# merge strip and the register hub at the end of the top's horizontal channel.
# Descriptor and header leave on the east edge.
set pin_groups {
  west  {0.55 0.95} {in_valid in_ready in_desc*}
  west  {0.05 0.45} {cfg_req cfg_write cfg_addr* cfg_wdata* rst_n scan_en scan_in* scan_out* out_init_done cfg_ack cfg_err cfg_rdata*}
  east  {0 1}       {out_valid out_ready out_desc* out_hdr*}
}
set clock_pin {west 0.4}

# Scan
set scan_chains 4
set scan_chain_limit 1500

# Placement
set place_density 0.60
