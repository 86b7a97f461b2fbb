# Partition placement, keep-outs and tap cells
source $::env(TOP_FLOW)/settings.tcl
read_db $::env(TOP_RESULTS)/2_1_floorplan.odb
source $::env(TOP_FLOW)/libraries.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size $::top(slice_master)] slice_width slice_height
lassign [master_size $::top(encap_master)] encap_width encap_height

# Track alignment
# A partition's pins must land on the top's M4 and M5 tracks. For a pin at
# offset p from the partition's lower edge, the upright origin y must equal
# the track offset less p, modulo the pitch, and the mirrored one the track
# offset less (height - p). Origins are rounded down, so that no channel grows
# past its setting.
proc pin_offset {master layer_name axis} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
          return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  return ""
}

proc track_pattern {layer_name axis} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set pattern [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  return [list [lindex $pattern 0] [lindex $pattern 2]]
}

proc aligned {master axis orientation value} {
  set layer_name [expr {$axis eq "x" ? "M5" : "M4"}]
  lassign [track_pattern $layer_name $axis] origin pitch
  set offset [pin_offset $master $layer_name $axis]
  set value [ord::microns_to_dbu $value]
  if {$offset eq ""} {
    return [ord::dbu_to_microns [expr {$value / $pitch * $pitch}]]
  }
  if {$axis eq "y" && $orientation eq "MX"} {
    set offset [expr {[$master getHeight] - $offset}]
  }
  set phase [expr {(($origin - $offset) % $pitch + $pitch) % $pitch}]
  return [ord::dbu_to_microns [expr {($value - $phase) / $pitch * $pitch + $phase}]]
}

# Slice block
# The block starts after the west strip and fills the core's height, so the
# horizontal channel runs through the middle. The south row is moved up onto
# the first aligned position inside the core.
set slice [[ord::get_db] findMaster $::top(slice_master)]
set pitch [ord::dbu_to_microns [lindex [track_pattern M4 y] 1]]
set column_x(west) [aligned $slice x R0 [expr {$core_x + $::top(west_strip_um)}]]
set column_x(east) [aligned $slice x R0 [expr {$column_x(west) + $slice_width + $::top(channel_um)}]]
set row_y(south) [aligned $slice y R0 [expr {$core_y + $pitch}]]
set row_y(north) [aligned $slice y MX [expr {$row_y(south) + $slice_height + $::top(channel_um)}]]
foreach {name row column orientation} $::top(slices) {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getMaster] ne $slice} {
    error "no slice instance $name"
  }
  place_macro -macro_name $name -location [list $column_x($column) $row_y($row)] \
    -orientation $orientation -exact
}

# Encapsulator
# It stands east of the merge strip, centred on the core's height.
set encaps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::top(encap_master)} {
    lappend encaps $inst
  }
}
if {[llength $encaps] != 1} {
  error "expected one encapsulator instance, found [llength $encaps]"
}
set encap [lindex $encaps 0]
set encap_master [$encap getMaster]
set encap_x [aligned $encap_master x $::top(encap_orientation) \
  [expr {$column_x(east) + $slice_width + $::top(merge_strip_um)}]]
set encap_y [aligned $encap_master y $::top(encap_orientation) \
  [expr {$core_y + ($core_height - $encap_height) / 2}]]
place_macro -macro_name [$encap getName] -location [list $encap_x $encap_y] \
  -orientation $::top(encap_orientation) -exact

# Keep-outs
# A hard placement blockage covers each partition and its halo, and the rows
# there are cut, so that the top's cells and buffers stay in its strips and
# channels.
set halo [ord::microns_to_dbu $::top(partition_halo_um)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Constant inputs of the partitions
# Each tie cell then drives one pin from beside it, so that no tie net
# crosses the die.
set tie_masters {}
foreach inst [get_cells -filter "ref_name =~ TIE*"] {
  dict set tie_masters [get_property $inst ref_name] 1
}
foreach master [dict keys $tie_masters] {
  repair_tie_fanout -separation 1 [lindex [get_lib_pins */$master/*] 0]
}

# Tap cells every 25 um, with end caps at every row end
tapcell -distance 25 -tapcell_master $::top(tap_cell) -endcap_master $::top(tap_cell) \
  -halo_width_x $::top(partition_halo_um) -halo_width_y $::top(partition_halo_um)

write_db $::env(TOP_RESULTS)/2_2_partitions.odb
