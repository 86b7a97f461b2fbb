# One tie cell per constant output port
# Synthesis drives every constant output of a group from one tie cell, so
# the ports share a net. The level above keeps those ports on separate nets,
# and the shared net would join them in its layout (a short in lvs). Each
# port but the first gets a tie cell of the driver's kind, placed at the
# pin and legalized with the other new cells. It runs inside the
# incremental global route, so that the new nets get guides.
proc split_port_nets {block} {
  set core [$block getCoreArea]
  set count 0
  foreach net [$block getNets] {
    set names {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend names [$bterm getName]
      }
    }
    if {[llength $names] < 2} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      error "output ports $names share net [$net getName], which no tie cell drives"
    }
    set master [[$driver getInst] getMaster]
    set output [$driver getMTerm]
    foreach name [lrange [lsort -dictionary $names] 1 end] {
      set bterm [$block findBTerm $name]
      set port_net [odb::dbNet_create $block "port_tie_net_$count"]
      $bterm connect $port_net
      set inst [odb::dbInst_create $block $master "port_tie_$count"]
      [$inst getITerm $output] connect $port_net
      set box [$bterm getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  return $count
}
