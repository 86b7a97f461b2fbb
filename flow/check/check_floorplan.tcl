# Floorplan and scan targets of a placed level
# LEVEL names the level and CHECK_ODB its database. The session ends with an
# error when a check fails or cannot run.

set level $::env(LEVEL)
set kind [expr {$level eq "ula_top" ? "top" : "partition"}]

# Targets of the specification, and the check's tolerances
set target_utilization 56.0
set utilization_tolerance 3.0
set max_channel 10.0
set max_chain 1500
set clock_tolerance 2.0
set layers(partition) {signal M5 supply M5}
set layers(top) {signal M7 supply M9}
set target_sides(ula_top) {west {leg*} east {egr_*} north {cfg_*} south {clk}}
set target_sides(ula_slice) {west {in_valid in_ready in_desc* mark mark_bearer* held_upstream marked_upstream} east {out_valid out_ready out_desc*} north {clk cfg_*}}
set target_sides(ula_encap) {west {in_valid in_ready in_desc*} east {out_valid out_ready out_desc* out_hdr*}}

set results {}
proc verdict {name failures} {
  lappend ::results [list $name [llength $failures]]
  if {[llength $failures]} {
    puts "FAIL $name"
    foreach failure [lrange $failures 0 9] {
      puts "  $failure"
    }
    if {[llength $failures] > 10} {
      puts "  ... [expr {[llength $failures] - 10}] more"
    }
  } else {
    puts "PASS $name"
  }
}

# A check that cannot run fails with the reason
proc check {name body} {
  if {[catch {uplevel 1 $body} failures]} {
    set failures [list "could not run: $failures"]
  }
  verdict $name $failures
}

# The level's flow settings
if {$kind eq "top"} {
  source flow/ula_top/settings.tcl
  set halo $::top(partition_halo_um)
  set chains $::top(scan_chains)
  set chain_limit $::top(scan_max_length)
  set first_chain_bit $::top(scan_first_bit)
  set pin_sides $::top(pin_sides)
  set clock_at {south 0.5}
} else {
  source flow/$level/settings.tcl
  set halo $macro_halo
  set chains $scan_chains
  set chain_limit $scan_chain_limit
  set first_chain_bit 0
  set pin_sides {}
  foreach {side range names} $pin_groups {
    lappend pin_sides $side $names
  }
  set clock_at $clock_pin
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set cells [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}]

# Utilization of a partition: cells, taps and macros over the core. The
# measured figure is judged, not the flow's core_utilization setting, which
# the slice sets below the target so that it reaches it after repair.
check utilization {
  set failures {}
  if {$kind eq "partition"} {
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
      }
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]
    puts [format "  utilization %.1f%%, target %.1f%%" $utilization $target_utilization]
    if {abs($utilization - $target_utilization) > $utilization_tolerance} {
      lappend failures [format "utilization %.1f%% is not within %.1f of %.1f%%" \
        $utilization $utilization_tolerance $target_utilization]
    }
  }
  set failures
}

# Keep-outs: a halo around every macro, which no row reaches and, once the
# cells are legalized, no cell. Global placement leaves cells off the rows,
# and the rows then hold the halo.
check keep-outs {
  set failures {}
  if {$halo <= 0} {
    lappend failures "settings: no halo around the macros"
  }
  set margin [expr {round($halo * [$block getDbUnitsPerMicron]) - 1}]
  set row_origins {}
  foreach row [$block getRows] {
    dict set row_origins [lindex [$row getOrigin] 1] 1
  }
  set legal [expr {[llength $cells] > 0}]
  foreach cell $cells {
    if {![dict exists $row_origins [lindex [$cell getLocation] 1]]} {
      set legal 0
      break
    }
  }
  if {!$legal} {
    puts "  cells are not legalized, so only the rows are held to the halo"
  }
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMax] > $x0 && [$rbox xMin] < $x1 && [$rbox yMax] > $y0 && [$rbox yMin] < $y1} {
        lappend failures "row [$row getName] reaches within $halo um of [$macro getName]"
      }
    }
    if {!$legal} continue
    foreach cell $cells {
      set cbox [$cell getBBox]
      if {[$cbox xMax] > $x0 && [$cbox xMin] < $x1 && [$cbox yMax] > $y0 && [$cbox yMin] < $y1} {
        lappend failures "[$cell getName] lies within $halo um of [$macro getName]"
      }
    }
  }
  set failures
}

# Pin sides, and the clock at its place on its edge
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

proc side_for {name groups} {
  foreach {side patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return ""
}
check pin-sides {
  set failures {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![llength [$bterm getBPins]]} {
      lappend failures "$name has no pin"
      continue
    }
    set side [pin_side $bterm]
    set planned [expr {$name eq "clk" ? [lindex $clock_at 0] : [side_for $name $pin_sides]}]
    set target [side_for $name $target_sides($level)]
    if {$planned eq ""} {
      lappend failures "settings: $name belongs to no pin group"
    } elseif {$side ne $planned} {
      lappend failures "$name is on the $side edge, not $planned"
    }
    if {$target ne "" && $planned ne $target} {
      lappend failures "settings: $name on the $planned edge, not $target"
    }
  }

  # The clock at its share of the edge, for the top the middle of the south edge
  lassign $clock_at edge share
  set clock [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  if {$edge in {north south}} {
    set offset [expr {([$clock xMin] + [$clock xMax]) / 2 - [$die xMin] - $share * [$die dx]}]
  } else {
    set offset [expr {([$clock yMin] + [$clock yMax]) / 2 - [$die yMin] - $share * [$die dy]}]
  }
  if {abs([um $offset]) > $clock_tolerance} {
    lappend failures [format "clk is %.2f um from %s of the %s edge" [um $offset] $share $edge]
  }
  set failures
}

# Macro orientation: in a partition, each row as its settings give it; at the
# top, the north row of slices mirrored about the x axis and the rest upright
check macro-orientation {
  set failures {}
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set row_orientation {south R0 north MX}
  if {$kind ne "top"} {
    foreach {row orientation items} $macro_rows {
      dict set row_orientation $row $orientation
    }
  }
  set mirrored_y {R0 MY MX R180}
  foreach macro $macros {
    set box [$macro getBBox]
    set master [[$macro getMaster] getName]
    if {$kind eq "top" && $master ne $::top(slice_master)} {
      set wanted R0
    } elseif {([$box yMin] + [$box yMax]) / 2 > $middle} {
      set wanted [dict get $row_orientation north]
    } else {
      set wanted [dict get $row_orientation south]
    }
    if {[$macro getOrient] ne $wanted && ($kind eq "top" || [$macro getOrient] ne [dict get $mirrored_y $wanted])} {
      lappend failures "[$macro getName] ($master) is [$macro getOrient], not $wanted"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "[$macro getName] is not fixed"
    }
  }
  if {$kind eq "top"} {
    set slices [llength [lsearch -all [lmap macro $macros {[$macro getMaster] getName}] $::top(slice_master)]]
    if {$slices != 4} {
      lappend failures "$slices slices, not 4"
    }
  }
  set failures
}

# Channels between partitions
check channels {
  set failures {}
  if {$kind eq "top"} {
    if {$::top(channel_um) > $max_channel || $::top(merge_strip_um) > $max_channel} {
      lappend failures "settings: channel of $::top(channel_um) um"
    }
    foreach a $macros {
      foreach b $macros {
        if {$a eq $b} continue
        set p [$a getBBox]
        set q [$b getBBox]
        # b to the east of a or to its north, facing it
        if {[$q xMin] >= [$p xMax] && [$q yMin] < [$p yMax] && [$q yMax] > [$p yMin]} {
          set gap_box [list [$p xMax] [expr {max([$p yMin], [$q yMin])}] [$q xMin] [expr {min([$p yMax], [$q yMax])}]]
          set gap [um [expr {[$q xMin] - [$p xMax]}]]
        } elseif {[$q yMin] >= [$p yMax] && [$q xMin] < [$p xMax] && [$q xMax] > [$p xMin]} {
          set gap_box [list [expr {max([$p xMin], [$q xMin])}] [$p yMax] [expr {min([$p xMax], [$q xMax])}] [$q yMin]]
          set gap [um [expr {[$q yMin] - [$p yMax]}]]
        } else {
          continue
        }
        # Only a gap with no third partition in it is a channel
        lassign $gap_box x0 y0 x1 y1
        set between 0
        foreach c $macros {
          set r [$c getBBox]
          if {$c ne $a && $c ne $b && [$r xMax] > $x0 && [$r xMin] < $x1 && [$r yMax] > $y0 && [$r yMin] < $y1} {
            set between 1
          }
        }
        if {$between} continue
        if {$gap > $max_channel + 0.001} {
          lappend failures [format "%.2f um between %s and %s" $gap [$a getName] [$b getName]]
        }
      }
    }
  }
  set failures
}

# Scan chains: each from scan_in[k] to scan_out[k] through the level's own
# flops, at most the chain limit long, and every scan flop on a chain
proc scan_hops {net depth} {
  # SI pins and ports that a net reaches, through buffers and inverters
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend found [list block [$inst getName]/[[$iterm getMTerm] getName]]
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {$depth < 8 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[scan_hops [$out getNet] [expr {$depth + 1}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}
check scan-chains {
  set failures {}
  if {$chain_limit > $max_chain} {
    lappend failures "settings: chain limit $chain_limit"
  }
  set on_chain {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [expr {$first_chain_bit + $chain}]
    set bterm [$block findBTerm "scan_in\[$bit\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend failures "scan_in\[$bit\] is missing or open"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set ending ""
    while {$ending eq ""} {
      set hops [scan_hops $net 0]
      set flop_hops [lsearch -all -inline -index 0 $hops flop]
      set other_hops [lsearch -all -inline -index 0 -not $hops flop]
      if {[llength $flop_hops] > 1} {
        set ending "forks at [llength $flop_hops] flops"
      } elseif {[llength $flop_hops] == 1} {
        set flop [lindex $flop_hops 0 1]
        if {[dict exists $on_chain $flop]} {
          set ending "meets [$flop getName] twice"
          break
        }
        dict set on_chain $flop $chain
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
          set ending "ends open at [$flop getName]"
        }
      } elseif {[llength [set outputs [lsearch -all -inline -glob -index 1 $other_hops scan_out*]]]} {
        set ending [join [lmap hop $outputs {lindex $hop 1}] ", "]
      } elseif {[llength [lsearch -all -inline -index 0 $other_hops block]]} {
        set ending "leaves the level at [lindex [lsearch -inline -index 0 $other_hops block] 1]"
      } else {
        set ending "ends without a scan output"
      }
    }
    puts "  chain $chain: $length flops, scan_in\[$bit\] to $ending"
    if {$ending ne "scan_out\[$bit\]"} {
      lappend failures "chain $chain $ending"
    }
    if {$length > $chain_limit || $length > $max_chain} {
      lappend failures "chain $chain holds $length flops"
    }
  }
  foreach cell $cells {
    if {[string match SDF* [[$cell getMaster] getName]] && ![dict exists $on_chain $cell]} {
      lappend failures "[$cell getName] is on no chain"
    }
    if {[regexp {^DFF} [[$cell getMaster] getName]]} {
      lappend failures "[$cell getName] is no scan flop"
    }
  }
  set failures
}

# Routing layers: the flow's settings and the specification's limits, pins,
# supply wires and, at the top, the partitions' views. Routed signal wires
# are left to sign-off's routing check.
proc routing_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}
proc limit {key} {
  set file [open signoff/$::level.limits.toml]
  set text [read $file]
  close $file
  if {![regexp "\\\[routing\\\]\[^\\\[\]*$key *= *\"(\[A-Za-z0-9\]+)\"" $text -> value]} {
    error "no routing $key in signoff/$::level.limits.toml"
  }
  return $value
}
check routing-layers {
  set failures {}
  set signal_layer [dict get $layers($kind) signal]
  set supply_layer [dict get $layers($kind) supply]
  if {[limit top_layer] ne $signal_layer || [limit top_supply_layer] ne $supply_layer} {
    lappend failures "limits: top_layer [limit top_layer], top_supply_layer [limit top_supply_layer]"
  }
  if {$kind eq "top" && ($::top(signal_top_layer) ne $signal_layer || $::top(supply_top_layer) ne $supply_layer \
    || $::top(partition_top_layer) ne [dict get $layers(partition) signal])} {
    lappend failures "settings: signal $::top(signal_top_layer), supply $::top(supply_top_layer)"
  }
  set signal_level [routing_level $signal_layer]
  set supply_level [routing_level $supply_layer]
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level_of_pin [[$box getTechLayer] getRoutingLevel]
        if {$supply && $level_of_pin != $supply_level} {
          lappend failures "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        } elseif {!$supply && $level_of_pin > $signal_level} {
          lappend failures "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          set layer [expr {$via ne "NULL" ? [$via getTopLayer] : [[$box getTechVia] getTopLayer]}]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getRoutingLevel] > ($supply ? $supply_level : $signal_level)} {
          lappend failures "[$net getName] has a wire on [$layer getName]"
          break
        }
      }
    }
  }
  if {$kind eq "top"} {
    set partition_level [routing_level [dict get $layers(partition) signal]]
    foreach macro $macros {
      set master [$macro getMaster]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $partition_level} {
              lappend failures "[$master getName] pin [$mterm getName] on [[$box getTechLayer] getName]"
            }
          }
        }
      }
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $partition_level} {
          lappend failures "[$master getName] blocks [[$box getTechLayer] getName]"
        }
      }
    }
  }
  lsort -unique $failures
}

# Power sources at the top: every point in the bump file lies on a wire of
# its net on the supply layer, so that a changed outline cannot leave
# sign-off's sources stale
check power-sources {
  set failures {}
  if {$kind eq "top"} {
    set file [open signoff/ula_top.bumps.toml]
    set text [read $file]
    close $file
    set supply_layer [dict get $layers(top) supply]
    foreach net {VDD VSS} {
      if {![regexp "sources\\.$net = \\\[(\[^=\]*)\\\]\n" $text -> body]} {
        lappend failures "no sources for $net"
        continue
      }
      set boxes {}
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_layer} {
            lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
          }
        }
      }
      set points [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $body]
      puts "  $net: [expr {[llength $points] / 4}] source points"
      foreach {match layer x y} $points {
        set on 0
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set on 1
            break
          }
        }
        if {$layer ne $supply_layer || !$on} {
          lappend failures "$net source at $x $y on $layer lies on no $supply_layer wire of $net"
        }
      }
      if {![llength $points]} {
        lappend failures "no source points for $net"
      }
    }
  }
  set failures
}

# Summary
set failed [llength [lsearch -all -index 1 -not $results 0]]
puts "[expr {[llength $results] - $failed}] passed, $failed failed"
if {$failed} {
  error "$level does not meet its floorplan and scan targets"
}
