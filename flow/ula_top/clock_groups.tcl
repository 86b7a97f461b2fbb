# Register groups of the top's clock tree: leaf groups and clock gate copies
#
# The top's registers sit in the strips and channels around the partitions.
# These procedures cut a net's registers into groups of a given span and put
# a buffer or a copy of a clock gate beside each group. cts.tcl sources this
# file and sets leaf_cell.

proc clock_pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set scene [list [sta::find_scene $corner]]
  return [expr {max([$vertex slew_scenes_string rise $scene max 0 4], [$vertex slew_scenes_string fall $scene max 0 4])}]
}

# Nets of the top's register clock pins, with their slowest pin at a corner
proc register_clock_nets {corner} {
  sta::find_timing
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell_name [[[$pin instance] cell] name]
    if {$cell_name in [list $::top(slice_master) $::top(encap_master)] || [string match ICG* $cell_name]} continue
    set name [[[sta::sta_to_db_pin $pin] getNet] getName]
    set slew [clock_pin_slew $pin $corner]
    if {![dict exists $found $name] || $slew > [dict get $found $name]} {
      dict set found $name $slew
    }
  }
  return $found
}

# Groups of {iterm x y}, cut at the widest gap across the longer side
proc register_groups {loads span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $loads] < 2} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set cut 1
  set widest -1.0
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [register_groups [lrange $sorted 0 $cut-1] $span] [register_groups [lrange $sorted $cut end] $span]]
}

# A buffer on a net, driving a group of its loads, at the load nearest the
# group's middle
proc group_buffer {master input group} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst clock_leaf_group_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master clock_leaf_group_$index]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block clock_leaf_group_${index}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach load $group {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $output
  }
  place_at_group $buffer $group
  return $buffer
}

proc place_at_group {buffer group} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap load $group {lindex $load 1}]
  set ys [lmap load $group {lindex $load 2}]
  set middle_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set middle_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  set nearest [lindex [lsort -real -index 3 [lmap load $group {
    list {*}$load [expr {abs([lindex $load 1] - $middle_x) + abs([lindex $load 2] - $middle_y)}]
  }]] 0]
  $buffer setLocation [expr {round([lindex $nearest 1] * $dbu)}] [expr {round([lindex $nearest 2] * $dbu)}]
  $buffer setPlacementStatus PLACED
}

# Registers of one net into groups, giving the number of buffers added
proc group_leaf {net_name slow span} {
  global leaf_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set driver ""
  set registers {}
  set others 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    lassign [$inst getLocation] x y
    set load [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set master_name [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    if {[string match SDF* $master_name] || [string match DFF* $master_name]} {
      lappend registers $load
    } elseif {$output ne "NULL" && [$output getNet] eq "NULL"} {
      # The builder's dummy loads go with their nearest registers
      lappend registers $load
    } else {
      incr others
    }
  }
  set groups [register_groups $registers $span]
  if {$others} {
    foreach group $groups {
      group_buffer [[ord::get_db] findMaster $leaf_cell] $net $group
    }
    return [llength $groups]
  }
  if {!$slow} {
    return 0
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts "leaf groups: $net_name has no buffer as its driver, left as it is"
    return 0
  }
  place_at_group $driver [lindex $groups 0]
  foreach group [lrange $groups 1 end] {
    group_buffer [$driver getMaster] [[$driver findITerm A] getNet] $group
  }
  return [expr {[llength $groups] - 1}]
}

# Copies of a clock gate
# Placement spreads the registers behind one gate along a strip: the leg
# buffers' registers reach from the west strip into the horizontal channel
# over some 120 um, and the egress buffer's 443 registers run 140 um up the
# east strip. From the one gate, the tree builder puts three levels of
# buffers below its output (gated branches at 440 to 522 ps at SS after the
# tree against the free registers' 278 to 306 ps, ula_top_final_18). Each
# group of a gate's registers within span um gets a copy of the gate, with
# the same clock, enable and test enable, at the register nearest the
# group's middle; the original keeps the first group. The tree builder then
# reaches each copy as a sink of the register tree. Returns the number of
# copies.
proc clone_gates {span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set copies 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set groups [register_groups $loads $span]
    if {[llength $groups] < 2} continue
    place_at_group $inst [lindex $groups 0]
    set index 0
    foreach group [lrange $groups 1 end] {
      set copy [odb::dbInst_create $block $master [$inst getName]_copy$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block [$inst getName]_copy${index}_gclk]
      $output setSigType CLOCK
      [$copy findITerm GCLK] connect $output
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $output
      }
      place_at_group $copy $group
      incr index
      incr copies
    }
  }
  return $copies
}
