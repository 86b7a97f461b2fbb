# Wires held through an ECO's detailed route
#
# Given regular nets with wires, the detailed router routes them again as
# well, and moves wires that no edit touched, the clock tree's among them.
# A held net is made special for the route, with each shape of its wire,
# its patches included, copied to a special wire, so that the router takes it as fixed metal and
# routes only the nets left regular. Its own wire waits in a copy that
# belongs to the block, and goes back on the net after the route, so that
# its routing and its extraction are as before. The router also checks
# that each net's route guides cover its pins, special nets included, so a
# held net's guides are kept aside with its wire and put back with it.

# Boxes binned on a grid of bin dbu, for keepout_hit
proc keepout_bins {boxes bin} {
  set bins {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
        dict lappend bins $i,$j $box
      }
    }
  }
  return [list $bin $bins]
}

# Whether a box overlaps a binned box
proc keepout_hit {keepout x1 y1 x2 y2} {
  lassign $keepout bin bins
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      if {![dict exists $bins $i,$j]} continue
      foreach box [dict get $bins $i,$j] {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

# The patches of a wire (its RECT items, which a path iterator leaves
# out), as {layer x1 y1 x2 y2}. A patch's offsets are the wire's data from
# its index, taken from the point before it: the last point or via, or the
# junction that a path starts from.
proc wire_patches {wire} {
  set patches {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  set x 0
  set y 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    switch -- $opcode {
      1 - 2 - 3 {
        lassign [dict get $points [$decoder getJunctionValue]] x y
      }
      4 {
        lassign [$decoder getPoint] x y
        dict set points [$decoder getJunctionId] [list $x $y]
      }
      5 {
        lassign [$decoder getPoint_ext] x y
        dict set points [$decoder getJunctionId] [list $x $y]
      }
      6 - 7 {
        dict set points [$decoder getJunctionId] [list $x $y]
      }
      8 {
        set index [$decoder getJunctionId]
        set offsets {}
        foreach k {0 1 2 3} {
          lappend offsets [$wire getData [expr {$index + $k}]]
        }
        lassign $offsets dx1 dy1 dx2 dy2
        lappend patches [list [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
          [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
    }
  }
  return $patches
}

# Holds each net in a list; gives a dict of net to the copy of its wire
# and its guides. A net that is not a clock net and has a shape on one of
# keepout_layers over a keep-out box (keepout_bins) is freed instead: it
# loses its wire and goes to the list in the variable named by freed_var.
proc hold_wires {nets {keepout {}} {keepout_layers {}} {freed_var ""}} {
  set block [ord::get_db_block]
  set held {}
  set freed {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # Shapes as {via x y} or {layer x1 y1 x2 y2}
    set shapes {}
    set hit 0
    set check [expr {$keepout ne "" && [$net getSigType] ne "CLOCK"}]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set tech_via [$shape getTechVia]
          set via [expr {$tech_via ne "NULL" ? $tech_via : [$shape getVia]}]
          lappend shapes [list $via $x $y]
          if {$check && !$hit && ([[$via getBottomLayer] getName] in $keepout_layers)} {
            set hit [keepout_hit $keepout $x $y $x $y]
          }
        } else {
          set box [$shape getBox]
          set layer [$shape getTechLayer]
          lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {$check && !$hit && ([$layer getName] in $keepout_layers)} {
            set hit [keepout_hit $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    # Patches too: left out, the router would not see them (corner and
    # line-end spacing markers beside held wires on ula_top_final_8)
    foreach patch [wire_patches $wire] {
      lassign $patch layer x1 y1 x2 y2
      lappend shapes $patch
      if {$check && !$hit && ([$layer getName] in $keepout_layers)} {
        set hit [keepout_hit $keepout $x1 $y1 $x2 $y2]
      }
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      lappend freed $net
      continue
    }
    set copy [odb::dbWire_create $block]
    $copy append $wire
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
      if {[llength $item] == 3} {
        lassign $item via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $item layer x1 y1 x2 y2
        set dx [expr {$x2 - $x1}]
        set dy [expr {$y2 - $y1}]
        if {$dx >= $dy} {
          set direction $::odb::dbSBox_HORIZONTAL
          set width $dy
        } else {
          set direction $::odb::dbSBox_VERTICAL
          set width $dx
        }
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE $direction $width
      }
    }
    odb::dbWire_destroy $wire
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $net setSpecial
    dict set held $net [list $copy $guides]
  }
  if {$freed_var ne ""} {
    upvar $freed_var freed_nets
    set freed_nets $freed
  }
  return $held
}

# Gives each held net its own wire and guides back, as a regular net
proc release_wires {held} {
  dict for {net kept} $held {
    lassign $kept copy guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    set wire [odb::dbWire_create $net]
    $wire append $copy
    odb::dbWire_destroy $copy
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
      set box [odb::Rect]
      $box init $x1 $y1 $x2 $y2
      set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $connected
    }
  }
}

# Copies the wire of a net in another database onto a net of this block,
# taking layers, vias and pins by name
proc copy_wire {source target} {
  set block [$target getBlock]
  set tech [[$block getDataBase] getTech]
  if {[$target getWire] ne "NULL"} {
    odb::dbWire_destroy [$target getWire]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$source getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $target]
  set junctions {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    switch -- $opcode {
      0 - 1 - 2 - 3 {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        set type [$decoder getWireType]
        set rule ""
        if {$opcode <= 1 && [$decoder peek] == $::odb::dbWireDecoder_RULE} {
          $decoder next
          set source_rule [[$decoder getRule] getNonDefaultRule]
          set rule [[$block findNonDefaultRule [$source_rule getName]] getLayerRule $layer]
        }
        if {$opcode == 0} {
          if {$rule ne ""} { $encoder newPath $layer $type $rule } else { $encoder newPath $layer $type }
        } else {
          set junction [dict get $junctions [$decoder getJunctionValue]]
          switch -- $opcode {
            1 { if {$rule ne ""} { $encoder newPath $junction $type $rule } else { $encoder newPath $junction $type } }
            2 { $encoder newPathShort $junction $layer $type }
            3 { $encoder newPathVirtualWire $junction $layer $type }
          }
        }
      }
      4 {
        lassign [$decoder getPoint] x y
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
      }
      5 {
        lassign [$decoder getPoint_ext] x y ext
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $ext]
      }
      6 {
        set via [$block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} { error "copy_wire: no via [[$decoder getVia] getName] in the block" }
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
      }
      7 {
        set via [$tech findVia [[$decoder getTechVia] getName]]
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
      }
      8 {
        # getRect returns through reference arguments, which Tcl cannot
        # take: a patch's four offsets are the wire's data from its index.
        set index [$decoder getJunctionId]
        set wire [$source getWire]
        $encoder addRect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
          [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]
      }
      9 {
        set iterm [$decoder getITerm]
        set inst [$block findInst [[$iterm getInst] getName]]
        $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
      }
      10 {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      }
      default {
        error "copy_wire: opcode $opcode on [$source getName]"
      }
    }
  }
  $encoder end
}

# Routes the nets of a dict of changed nets, every other signal net held.
# The route runs in a session of its own from DEF (held_route.tcl), since
# the program stops after a route in this session. Its wires come back by
# copy_wire. The route keeps to the caller's routing layers
# (set_routing_layers arguments). Held M1 and M2 wires over a new or
# resized cell (cells, with a margin of 0.3 um) leave its pins no access
# (shorts on M2 that the router cannot clear, on ula_top's ECO), so the
# nets that are not clock nets and have such wires are freed and routed
# again too. Gives the router's violation count.
proc route_changed_nets {changed_nets cells lefs routing_layers route_args reports} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(0.3 * $dbu)}]
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set keepout [keepout_bins $boxes [expr {5 * $dbu}]]
  # Nets that the caller left without a wire are routed too
  set hold_list {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[dict exists $changed_nets [$net getName]]} continue
    if {[$net getWire] eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set changed_nets [$net getName] $net
      }
      continue
    }
    lappend hold_list $net
  }
  suppress_message ODB 62
  set held [hold_wires $hold_list $keepout {M1 M2} freed]
  foreach net $freed {
    dict set changed_nets [$net getName] $net
  }
  puts "ECO: [dict size $held] nets held, [llength $freed] freed beside changed cells, [dict size $changed_nets] to route"

  # Guides of the changed nets only, in the router's file format
  set guides $reports/5_2_eco_changed.guide
  set out [open $guides w]
  dict for {name net} $changed_nets {
    if {[llength [$net getGuides]] == 0} continue
    puts $out $name
    puts $out "("
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $out "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $out ")"
  }
  close $out
  set held_def $reports/5_2_eco_held.def
  write_def $held_def
  release_wires $held
  unsuppress_message ODB 62

  set routed $reports/5_2_eco_routed.def
  file delete $routed $routed.violations
  set log $reports/5_2_eco_held_route.log
  set command [list openroad -no_init -no_splash -exit -threads [ord::thread_count] \
    flow/common/held_route.tcl]
  set ::env(HELD_LEFS) $lefs
  set ::env(HELD_ROUTING_LAYERS) $routing_layers
  set ::env(HELD_DEF) $held_def
  set ::env(HELD_GUIDES) $guides
  set ::env(HELD_ROUTE_ARGS) $route_args
  set ::env(HELD_DRC) $reports/5_2_eco_drc.rpt
  set ::env(HELD_OUTPUT) $routed
  set failed [catch {exec {*}$command > $log 2>@1} message]
  foreach name {HELD_LEFS HELD_ROUTING_LAYERS HELD_DEF HELD_GUIDES HELD_ROUTE_ARGS HELD_DRC HELD_OUTPUT} {
    unset ::env($name)
  }
  if {$failed || ![file exists $routed.violations]} {
    error "ECO route session failed, see $log: $message"
  }
  set in [open $routed.violations]
  set violations [string trim [read $in]]
  close $in

  # The changed nets' wires from the routed DEF
  set routed_db [odb::dbDatabase_create]
  foreach lef $lefs {
    odb::read_lef $routed_db $lef
  }
  odb::read_def [$routed_db getTech] $routed
  set routed_block [[$routed_db getChip] getBlock]
  set copied 0
  dict for {name net} $changed_nets {
    set source [$routed_block findNet $name]
    if {$source eq "NULL"} {
      error "ECO route: net $name is missing from the routed DEF"
    }
    if {[$source getWire] ne "NULL"} {
      copy_wire $source $net
      incr copied
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "ECO route: net $name has pins and no wire"
    }
  }
  odb::dbDatabase_destroy $routed_db
  puts "ECO: $copied nets routed, $violations router violations"
  return $violations
}
