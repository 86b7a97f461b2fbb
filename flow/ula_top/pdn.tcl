# Top power grid: an M8 and M9 mesh over the die, onto partitions and rows
source $::env(TOP_FLOW)/settings.tcl
read_db $::env(TOP_RESULTS)/2_3_pins.odb

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh and the top's rows
# Rails on M1 and M2 feed the top's cells in the strips and channels through
# M5 straps. pdngen's default via arrays break the deck's V6 spacing and the
# GDS of V8, so every connection from M5 up has a cut pitch of 0.12 um, above
# the 0.078 and 0.114 um that those two need.
define_pdn_grid -name top -voltage_domains CORE -pins $::top(supply_top_layer)
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer strap} [list M5 $::top(m5_strap) M8 $::top(m8_strap) M9 $::top(m9_strap)] {
  add_pdn_stripe -grid top -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}
set cut_pitch {0.12 0.12}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $cut_pitch -max_rows 4 -max_columns 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch

# Partitions
# Each partition's M5 straps are its supply pins. The M8 straps reach them
# through stacked vias, which cross M6 and M7 only where the two meet. Stacks
# as wide as the M8 straps leave 349 overflows at global routing, most of
# them on M6, so every stack from M5, here and in the mesh, has at most four
# rows of cuts (105 overflows).
# The grid has no halo. With one, the top's M5 straps stop a row short of
# the rows beside a partition, whose rails then hang on M1 and M2 alone.
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells [list $::top(slice_master) $::top(encap_master)] -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch $cut_pitch \
  -max_rows [dict get $::top(partition_stack) rows] -max_columns [dict get $::top(partition_stack) columns]

# Keep-out for the straps at the partitions' pin edges
# The partitions' pins on M5 stand on every track of their north and south
# edges. Top M5 straps that run down to those edges over them give shorts
# and spacing violations between such pins and a VSS strap 0.1 um away (7
# on the first full route of the top). While the grid is built, an M5
# obstruction lies along each of those edges, so that the straps end
# strap_keepout away and the router has room to turn the pins' wires onto
# M4. The rows start a partition halo (1 um) away, so each strap still
# reaches the first row's rails. The obstructions go once the grid is built.
set strap_keepout 0.6
set block [ord::get_db_block]
set m5 [[[ord::get_db] getTech] findLayer M5]
set keepout [ord::microns_to_dbu $strap_keepout]
set strap_obstructions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach {y0 y1} [list [expr {[$box yMin] - $keepout}] [$box yMin] [$box yMax] [expr {[$box yMax] + $keepout}]] {
    lappend strap_obstructions [odb::dbObstruction_create $block $m5 [$box xMin] $y0 [$box xMax] $y1]
  }
}

pdngen

foreach obstruction $strap_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# The top's cells are not placed yet
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(TOP_RESULTS)/2_4_pdn.odb
