# Top floorplan: outline, rows and tracks
source $::env(TOP_FLOW)/settings.tcl
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
source $::env(TOP_FLOW)/libraries.tcl

read_verilog $::env(TOP_NETLIST)
link_design ula_top

# Synthesis buffers
# Placement repair buffers the real wires, so ABC's buffers go first.
remove_buffers

# Outline from the partitions' abstracts
set db [ord::get_db]
set slice [$db findMaster $::top(slice_master)]
set encap [$db findMaster $::top(encap_master)]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set encap_width [ord::dbu_to_microns [$encap getWidth]]
set encap_height [ord::dbu_to_microns [$encap getHeight]]

foreach lib [$db getLibs] {
  set site [$lib findSite $::top(site)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set width [expr {$::top(west_strip_um) + 2 * $slice_width + $::top(channel_um) \
  + $::top(merge_strip_um) + $encap_width + $::top(egress_strip_um)}]
set height [expr {max(2 * $slice_height + $::top(channel_um), $encap_height)}]

# Core of whole sites and rows
# One row more than the slices need leaves room to put their pins on tracks.
set width [expr {ceil($width / $site_width - 1e-6) * $site_width}]
set height [expr {(ceil($height / $row_height - 1e-6) + 1) * $row_height}]

# A margin of a few rows around the core keeps the outermost rails' vias
# inside the die.
set margin [expr {$::top(core_margin_rows) * $row_height}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, slice %.2f x %.2f um, encapsulator %.2f x %.2f um" \
  $width $height $die_width $die_height $slice_width $slice_height $encap_width $encap_height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]] \
  -site $::top(site)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $::env(TOP_RESULTS)/2_1_floorplan.odb
