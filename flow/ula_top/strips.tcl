# Strips between the partitions and the die's north and south edges
# Each strip is 1.1 to 1.6 um high and holds no cell, but it has M2 to M5
# tracks, and the ECO stage's new nets can run up to 137 um along its M2
# from one channel to the next (wire6837/A at 334.1 ps and wire6833/A at
# 327.7 ps of slew on ula_top_final_12). The ECO sessions close the strips
# with obstructions while they route globally, so that the nets they change
# cross the partitions on M6 and M7. The obstructions go before the
# detailed route, which keeps the other nets' wires in the strips as
# routed. A global routing region adjustment over the strips changes no
# capacity.
proc close_strips {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set limit [ord::microns_to_dbu 2.0]
  set ::strip_obstructions {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set strips {}
    if {[$die yMax] - [$box yMax] < $limit} {
      lappend strips [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
    }
    if {[$box yMin] - [$die yMin] < $limit} {
      lappend strips [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
    }
    foreach strip $strips {
      foreach layer {M2 M3 M4 M5} {
        lappend ::strip_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$strip]
      }
      puts "strip at [$inst getName] closed: [lmap coordinate $strip {ord::dbu_to_microns $coordinate}]"
    }
  }
}

proc open_strips {} {
  foreach obstruction $::strip_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set ::strip_obstructions {}
}
