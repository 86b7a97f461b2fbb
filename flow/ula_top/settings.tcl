# Top-level floorplan, grid and scan settings, by stage

# Floorplan
# From west to east: leg and distributor strip, the 2 x 2 slice block with its
# channels, merge and register hub strip, encapsulator, egress strip. The core
# is as tall as the slice block and one row more. The partitions' sizes are
# read from their abstracts, so the outline follows the views.
set ::top(west_strip_um) 10.0
set ::top(merge_strip_um) 10.0
set ::top(egress_strip_um) 8.0
set ::top(channel_um) 10.0
set ::top(site) asap7sc7p5t
set ::top(tap_cell) TAPCELL_ASAP7_75t_L
set ::top(core_margin_rows) 4
set ::top(slice_master) ula_slice
set ::top(encap_master) ula_encap

# Slices by position. The north row is mirrored about the x axis so that the
# clock and register pins of all four face the horizontal channel.
set ::top(slices) {
  u_slice0 south west R0
  u_slice1 south east R0
  u_slice2 north west MX
  u_slice3 north east MX
}
set ::top(encap_orientation) R0

# Keep-out around each partition. Rows stop 1 um short of the partition edge,
# so that cells leave the partition's pin access free.
set ::top(partition_halo_um) 1.0

# Pins
# Legs west, egress east, register port north, clock at the middle of the
# south edge with reset and scan beside it. West and east pins are on M6, north
# and south pins on M7, since only those layers cross the partitions.
set ::top(pin_layer_horizontal) M6
set ::top(pin_layer_vertical) M7
set ::top(pin_sides) {
  west  {leg*}
  east  {egr_*}
  north {cfg_*}
  south {clk rst_n scan_*}
}
set ::top(register_pins_um) {270 330}
set ::top(scan_pins_um) {118 178}

# Routing layers
# The partitions route on M1 to M5 with their supply pins on M5. The top's
# signals and tree use M6 and M7 over the partitions, and its grid M8 and M9.
set ::top(partition_top_layer) M5
set ::top(signal_top_layer) M7
set ::top(supply_top_layer) M9

# Power grid
# The M8 and M9 straps are sized for the 3 W/mm2 of the facing SRAM rows with
# bumps 50 um apart on each rail. Each rail's bumps sit on a 50 um lattice,
# with the two rails offset by half a pitch in both directions.
#
# M8 and M9 are 1.7 um wide, the most that the deck's 1 um spacing for long
# edges leaves in a pitch of 5.4 um. Sign-off joins a partition's current to
# the middle of its straps, and the M8 offset of 2.67 um puts a VDD strap
# 0.42 um from that point on the encapsulator, which draws the most current.
set ::top(m9_strap) {width 1.7 spacing 1.0 pitch 5.4 offset 1.0}
set ::top(m8_strap) {width 1.7 spacing 1.0 pitch 5.4 offset 2.67}
set ::top(m5_strap) {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}

# Stacks from the partitions' straps to M8
# Four rows of cuts at the 0.12 um cut pitch make an M6 pad 0.414 um high.
# A fifth row would make it 0.512 um, an even multiple of M6's minimum width,
# which the deck bars. Across a 0.408 um strap V5 takes four columns, and V6
# and V7 take three, since their pads need 11 nm of enclosure.
set ::top(partition_stack) {rows 4 columns 4}
set ::top(bump_pitch_um) 50.0
set ::top(bump_pad_um) 16.0

# Scan
# Four chains in the top's own logic, on scan_in and scan_out bits 0 to 3.
set ::top(scan_chains) 4
set ::top(scan_max_length) 1500
set ::top(scan_first_bit) 0

# Placement
set ::top(place_density) 0.60
