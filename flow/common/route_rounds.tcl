# Rounds against the violations that the detailed router leaves, for the
# route stage and the partitions' ECO reroute
#
# A fault beside a macro edge can outlast every reroute of its net alone.
# On the encapsulator a repair buffer in the row below an SRAM, flush with
# the SRAM's pin edge, leaves its write-data wire no room to turn onto the
# pin, which gives a short against the SRAM's edge. On the slice with the
# legal straps a read net (u_window.g_bank[1].u_bank.rdata[10]) keeps one
# M4 spacing fault against its SRAM's pin edge, 7 um above the pin in the
# channel where the bank's read nets run north, through the router's 64
# iterations (ula_slice_final_5).
#
# In a round, a cell of a net that the report pairs with a macro is moved
# out of reach of that macro's edge (macro_clearance), the moved cells are
# legalized with every other cell locked, and their nets get new guides.
# Then the nets named in the report lose their wires, and so does every
# signal net whose guides pass within violation_reach of a fault on its
# layer or the layers next to it, so that the neighbours of a faulty wire
# can move as well. The clock nets keep their wires. The router then runs
# again, for at most max_rounds rounds, while it leaves a fault that is not
# against the keep-outs alone (layout_faults below).
#
# An obstruction made between two runs of the router in one session does
# not bind the second run (the slice's fault lies inside a keep-out made in
# its round, ula_slice_final_7). Keep-outs therefore go in before a
# session's first run of the router (macro_edge_keepouts below).

# Keep-outs beside the macros' west and east edges
# A via from a vertical M5 wire on the track next to an SRAM's west edge
# puts its M4 pad 37 nm from the SRAM's M4 obstruction. The router's checks
# count that as a spacing fault, and its search returns to it in every
# iteration and round (ula_slice_final_5 to _7). The level's
# macro_edge_keepout setting, in its route settings
# (flow/LEVEL/route_settings.tcl), lists the layers whose vias land on the
# macros' obstructed layer, and the width of a strip on each, outside the
# edge and as long as the macro, that takes the tracks next to the edge
# away from the router. Its macro_face_keepout does the same along the
# south and north edges, for layers that do not cross the macros. The
# strips leave the macros' pins, which are on the obstructed layer, to
# their access on that layer. A strip that a supply strap on its layer
# overlaps is not made, since the strap already holds those tracks.
# Returns the obstructions made; a level without the setting gets none.
proc macro_edge_keepouts {block} {
  # The setting is in the level's route settings, which only the route
  # stage and the ECO read.
  if {[file exists flow/$::level/route_settings.tcl]} {
    uplevel #0 [list source flow/$::level/route_settings.tcl]
  }
  set ::keepout_boxes {}
  if {![info exists ::macro_edge_keepout]} {
    return {}
  }
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set width [expr {round([dict get $::macro_edge_keepout width] * $dbu)}]
  set layers {}
  foreach layer_name [dict get $::macro_edge_keepout layers] {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "macro_edge_keepout: no layer $layer_name"
    }
    lappend layers $layer
  }
  # South and north edges, on the layers of the level's macro_face_keepout
  set face_layers {}
  if {[info exists ::macro_face_keepout]} {
    foreach layer_name [dict get $::macro_face_keepout layers] {
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "macro_face_keepout: no layer $layer_name"
      }
      lappend face_layers $layer
    }
    set face_width [expr {round([dict get $::macro_face_keepout width] * $dbu)}]
  }
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] in [concat $layers $face_layers]} {
          lappend straps [list [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  set made {}
  set ::keepout_boxes {}
  set skipped 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set strips {}
    foreach layer $layers {
      foreach {x1 x2} [list [expr {[$box xMin] - $width}] [$box xMin] [$box xMax] [expr {[$box xMax] + $width}]] {
        lappend strips [list $layer $x1 [$box yMin] $x2 [$box yMax]]
      }
    }
    foreach layer $face_layers {
      foreach {y1 y2} [list [expr {[$box yMin] - $face_width}] [$box yMin] [$box yMax] [expr {[$box yMax] + $face_width}]] {
        lappend strips [list $layer [$box xMin] $y1 [$box xMax] $y2]
      }
    }
    foreach strip $strips {
      lassign $strip layer x1 y1 x2 y2
      set covered 0
      foreach strap $straps {
        lassign $strap slayer sx1 sy1 sx2 sy2
        if {$slayer eq $layer && $sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
          set covered 1
          break
        }
      }
      if {$covered} {
        incr skipped
        continue
      }
      lappend made [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
      lappend ::keepout_boxes [list [$layer getName] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
        [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
    }
  }
  puts "[llength $made] keep-outs beside the macros' edges, $skipped left out under supply straps"
  return $made
}

proc remove_keepouts {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# Faults against the keep-outs alone
# A keep-out only guides the router and is taken out before the database is
# written, so a fault between a wire and a keep-out is not a fault of the
# layout. The router reports a fault of the same wire against an SRAM, a
# pin, a supply shape or another net as a fault of its own, with that
# source. A fault is counted as against the keep-outs alone when its
# sources are one or more obstructions and a single net, with no instance,
# and its box lies within keepout_reach (um) of a keep-out on its layer.
# Returns the number of faults in a router report and the number of those
# against the keep-outs alone; keepout_boxes holds the keep-outs as layer
# and box in um.
set keepout_reach 0.1
proc report_faults {report keepout_boxes} {
  set total 0
  set alone 0
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  lappend lines "violation type: (end)"
  set srcs ""
  set box {}
  foreach line $lines {
    if {[regexp {violation type:} $line]} {
      if {$total} {
        if {![llength $box]} {
          error "report_faults: a fault in $report has no box"
        }
        set sources [regexp -all -inline {\S+} $srcs]
        set obstructions [llength [lsearch -all -exact $sources obstruction:]]
        set others [lsearch -all -inline -not -exact $sources obstruction:]
        if {$obstructions && [llength $others] == 1 && [string match net:* [lindex $others 0]]} {
          lassign $box x1 y1 x2 y2 layer
          foreach keepout $keepout_boxes {
            lassign $keepout klayer kx1 ky1 kx2 ky2
            if {$klayer eq $layer && $x1 <= $kx2 + $::keepout_reach && $x2 >= $kx1 - $::keepout_reach \
                  && $y1 <= $ky2 + $::keepout_reach && $y2 >= $ky1 - $::keepout_reach} {
              incr alone
              break
            }
          }
        }
      }
      incr total
      set srcs ""
      set box {}
    } elseif {[regexp {srcs:(.*)} $line -> found]} {
      set srcs $found
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      set box [list $x1 $y1 $x2 $y2 $layer]
    }
  }
  return [list [expr {$total - 1}] $alone]
}

# Faults of the layout that the router's last run leaves: its count less
# the faults against the keep-outs alone. The report has to hold as many
# faults as the router counts, or the stage fails.
proc layout_faults {report} {
  set drvs [drt::detailed_route_num_drvs]
  if {!$drvs} {
    return 0
  }
  if {![file isfile $report]} {
    error "layout_faults: the router counts $drvs faults and wrote no report $report"
  }
  lassign [report_faults $report $::keepout_boxes] total alone
  if {$total != $drvs} {
    error "layout_faults: the router counts $drvs faults and its report $report holds $total"
  }
  puts "router faults $drvs, of which $alone against the keep-outs alone"
  return [expr {$drvs - $alone}]
}

set macro_clearance 2.5
set violation_reach 1.0

# Nets, macro and net pairs, and fault boxes of a router report
proc violation_sources {report} {
  set nets {}
  set pairs {}
  set boxes {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend boxes [list $x1 $y1 $x2 $y2 $layer]
      continue
    }
    if {![regexp {srcs:(.*)} $line -> srcs]} continue
    set line_nets {}
    set line_insts {}
    # The sources are split on white space, not read as a Tcl list, so that
    # the backslashes before the brackets of a bus bit stay in the name as
    # the database holds it.
    foreach source [regexp -all -inline {\S+} $srcs] {
      if {[regexp {^net:(\S+)} $source -> name] && $name ni {VDD VSS}} {
        lappend line_nets $name
        dict set nets $name 1
      } elseif {[regexp {^inst:(\S+)} $source -> name]} {
        lappend line_insts $name
      }
    }
    foreach inst $line_insts {
      foreach name $line_nets {
        dict set pairs [list $inst $name] 1
      }
    }
  }
  close $handle
  return [list [dict keys $nets] [dict keys $pairs] $boxes]
}

proc clear_macro_edges {block pairs clearance} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($clearance * $dbu)}]
  set moved {}
  foreach pair $pairs {
    lassign $pair inst_name net_name
    set macro [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$macro eq "NULL" || $net eq "NULL" || ![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
      set cell [$inst getBBox]
      # Only a cell beside the macro's west or east edge, within reach in x
      # and level with the macro or within reach above or below it, moves.
      if {[$cell yMax] < [$box yMin] - $reach || [$cell yMin] > [$box yMax] + $reach} continue
      lassign [$inst getLocation] x y
      if {[$cell xMax] > [$box xMin] - $reach && [$cell xMin] <= [$box xMin]} {
        set x [expr {[$box xMin] - $reach - [$cell dx]}]
      } elseif {[$cell xMin] < [$box xMax] + $reach && [$cell xMax] >= [$box xMax]} {
        set x [expr {[$box xMax] + $reach}]
      } else {
        continue
      }
      $inst setLocation $x $y
      lappend moved $inst
      puts [format "moved %s to %.3f um from %s" [$inst getName] $clearance $inst_name]
    }
  }
  return $moved
}

# Signal nets other than clock nets whose guides pass within reach (um) of a
# fault box, on the box's layer or one routing layer above or below it
proc nets_near_faults {block boxes reach} {
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set windows {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2 layer_name
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} continue
    lappend windows [list \
      [expr {round(($x1 - $reach) * $dbu)}] [expr {round(($y1 - $reach) * $dbu)}] \
      [expr {round(($x2 + $reach) * $dbu)}] [expr {round(($y2 + $reach) * $dbu)}] \
      [$layer getRoutingLevel]]
  }
  set names {}
  if {![llength $windows]} {
    return $names
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
    set near 0
    foreach guide [$net getGuides] {
      set g [$guide getBox]
      set level [[$guide getLayer] getRoutingLevel]
      foreach window $windows {
        lassign $window wx1 wy1 wx2 wy2 wlevel
        if {abs($level - $wlevel) <= 1 && [$g xMin] < $wx2 && [$g xMax] > $wx1 \
              && [$g yMin] < $wy2 && [$g yMax] > $wy1} {
          set near 1
          break
        }
      }
      if {$near} break
    }
    if {$near} {
      lappend names [$net getName]
    }
  }
  return $names
}

# The rounds, while the router leaves faults of the layout (layout_faults);
# returns the number of rounds and of moved cells
proc reroute_rounds {block report route_args max_rounds} {
  set rounds 0
  set moved_cells 0
  while {[layout_faults $report] && $rounds < $max_rounds} {
    lassign [violation_sources $report] names pairs boxes
    global_route -start_incremental
    set moved [clear_macro_edges $block $pairs $::macro_clearance]
    if {[llength $moved]} {
      set locked {}
      foreach inst [$block getInsts] {
        if {$inst in $moved || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      detailed_placement
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      foreach inst $moved {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend names [$net getName]
          }
        }
      }
      incr moved_cells [llength $moved]
    }
    set near [nets_near_faults $block $boxes $::violation_reach]
    puts "round [expr {$rounds + 1}]: [llength [lsort -unique $names]] nets named or moved, [llength $near] nets within $::violation_reach um of a fault"
    foreach name [lsort -unique [concat $names $near]] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
    incr rounds
  }
  return [list $rounds $moved_cells]
}
