# Clock balance after the tree and again on the routes: the register tree's
# branches among themselves, the taps among themselves, and the taps against
# the top's registers
#
# The taps are set against the top's registers by the limits of both levels
# together (the specification's insertion of 595 ps and skew of 100 ps at
# SS), with the partitions' own trees from their views at the late derate
# (view_tree.tcl). Taps a fixed 250 ps before the top's registers' mean put
# the top's registers 31 ps after the slices' latest on the global routes
# (ula_top_grt_1). Pads go in at the crossing, ahead of the register tree's
# root buffer or ahead of the two centre buffers.

set pad_delay 16.0
set pad_cell BUFx2_ASAP7_75t_SL
set leaf_buffers 0
set insertion_limit 595.0
set skew_limit 100.0
source $::env(TOP_FLOW)/view_tree.tcl
set partition_trees [view_trees slow]

# Tap offsets
# The partitions' trees are not alike once routed. The slice's tree comes
# out 36 ps under its clock-tree estimate and the encapsulator's at it, which
# puts their registers' middles some 60 ps apart at SS, more than skew
# across both levels allows. The taps therefore aim at arrivals that bring
# the partitions' middles together, scaled so that they stay within
# tap_offset_range of each other, inside the 20 ps tap spread. Offsets are
# by partition instance, in ps, later positive.
set tap_offset_range 15.0
proc tap_offsets {} {
  global partition_trees tap_offset_range
  set middles {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $partition_trees $master]} {
      lassign [dict get $partition_trees $master] tree_min tree_max
      dict set middles [$inst getName]/clk [expr {($tree_min + $tree_max) / 2.0}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $middles]] / [dict size $middles]}]
  set offsets [dict map {pin middle} $middles {expr {$mean - $middle}}]
  set range [expr {[tcl::mathfunc::max {*}[dict values $offsets]] - [tcl::mathfunc::min {*}[dict values $offsets]]}]
  if {$range > $tap_offset_range} {
    set offsets [dict map {pin offset} $offsets {expr {$offset * $tap_offset_range / $range}}]
  }
  return $offsets
}
set tap_offset [tap_offsets]
dict for {pin offset} $tap_offset {
  puts [format "tap offset %s %+.1f ps" $pin $offset]
}

# Legalization on the routes, within a reach in um, as the routes stay near
# their cells. A cell that finds no site there (DPL-0036, one repair buffer
# of 17,087 cells once the clock gates are copied) is placed with the reach
# widened to 100 by 200 um.
proc legalize {reach} {
  if {[catch {detailed_placement -max_displacement $reach} message]} {
    puts "legalization within $reach um failed ($message), again within 100 200 um"
    detailed_placement -max_displacement {100 200}
  }
}

proc late_arrival {pin_name} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set found {}
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock corner
    dict set found $corner [expr {[sta::time_sta_ui $time]}]
  }
  return $found
}

proc partition_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found [$inst getName]/clk
    }
  }
  return $found
}

proc tap_arrivals {} {
  sta::find_timing
  set found {}
  foreach name [partition_clock_pins] {
    dict for {corner time} [late_arrival $name] {
      dict set found $corner $name $time
    }
  }
  return $found
}

# Tap spread about the offsets, worst over the corners, and the mean at the
# first corner
proc tap_figures {} {
  global tap_offset
  set worst 0.0
  set mean ""
  dict for {corner taps} [tap_arrivals] {
    set times [dict values [dict map {pin time} $taps {expr {$time - [dict get $tap_offset $pin]}}]]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set worst [expr {max($worst, $spread)}]
    if {$mean eq ""} {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return [list $worst $mean]
}

proc corner_arrival {pin_name corner} {
  set arrivals [late_arrival $pin_name]
  return [expr {[dict exists $arrivals $corner] ? [dict get $arrivals $corner] : [lindex $arrivals 1]}]
}

# Branches of the register tree
# A branch is a clock gate with the registers behind it, or a leaf buffer
# with the free registers that it drives. Its head is the gate's clock pin
# or the leaf buffer's input. A buffer that also drives other buffers or
# gates is no head, since a pad there would delay the branches below it.
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend found [$inst getName]/[[$iterm getMTerm] getName]
    } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[registers_below [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc branches {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [expr {[$inst findITerm Y] ne "NULL" ? [[$inst findITerm Y] getNet] : "NULL"}]
    if {[string match ICG* $master]} {
      dict set found [$inst getName]/CLK [registers_below [[$inst findITerm GCLK] getNet]]
    } elseif {[string match BUF* $master] && $output ne "NULL"} {
      set free {}
      set mixed 0
      foreach load [$output getITerms] {
        if {[$load isOutputSignal]} continue
        set load_master [[[$load getInst] getMaster] getName]
        if {[string match SDF* $load_master]} {
          lappend free [[$load getInst] getName]/[[$load getMTerm] getName]
        } elseif {[string match ICG* $load_master]} {
          set mixed 1
        } elseif {[set load_output [[$load getInst] findITerm Y]] ne "NULL" && [$load_output getNet] ne "NULL"} {
          set mixed 1
        }
      }
      if {[llength $free] && !$mixed} {
        dict set found [$inst getName]/A $free
      } else {
        set found [dict merge $found [branches $output]]
      }
      if {[llength $free] && $mixed} {
        # Free registers beside other branches get a leaf buffer of their own
        set leaf clock_leaf_[incr ::leaf_buffers]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [lmap pin $free {sta::find_pin $pin}] \
          -buffer_name $leaf -net_name ${leaf}_net
        set first [[ord::get_db_block] findInst [file dirname [lindex $free 0]]]
        foreach iterm [[[$first findITerm CLK] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            dict set found [[$iterm getInst] getName]/A $free
          }
        }
      }
    }
  }
  return $found
}

proc branch_arrivals {branches corner} {
  sta::find_timing
  set found {}
  dict for {head registers} $branches {
    if {![llength $registers]} continue
    set sum 0.0
    foreach pin $registers {
      set sum [expr {$sum + [corner_arrival $pin $corner]}]
    }
    dict set found $head [expr {$sum / max(1, [llength $registers])}]
  }
  return $found
}

# Clock gates against free registers
# Pads go in ahead of each branch's head, as many as its distance to the
# latest branch asks, until every branch is within three quarters of a pad
# of the latest. Each pad loads the net that its siblings share, so the
# latest branch creeps later with every round. A pad has the smallest input
# of the buffers. On a routed database each round is legalized and routed
# before the next measurement.
proc balance_branches {corner rounds prefix} {
  global pad_cell pad_delay
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set routed [grt::have_routes]
  set branch_list [branches [[$block findBTerm clk] getNet]]
  set pads 0
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [branch_arrivals $branch_list $corner]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set early [dict filter $arrivals script {head time} {expr {$latest - $time > 0.75 * $pad_delay}}]
    puts [format "round %d: %d branches from %.1f to %.1f ps, %d early" $round [dict size $arrivals] \
      [tcl::mathfunc::min {*}[dict values $arrivals]] $latest [dict size $early]]
    if {![dict size $early]} break
    if {$routed} {
      global_route -start_incremental
    }
    dict for {head time} $early {
      lassign [[$block findInst [file dirname $head]] getLocation] x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      for {set count 0} {$count < max(1, round(($latest - $time) / $pad_delay))} {incr count} {
        insert_buffer -buffer_cell $pad_cell -load_pins [sta::find_pin $head] -location $location \
          -buffer_name ${prefix}_pad_$pads -net_name ${prefix}_net_$pads
        incr pads
      }
    }
    if {$routed} {
      legalize {30 60}
      global_route -end_incremental
      estimate_parasitics -global_routing
    }
  }
  return $pads
}

# The taps' place against the top's registers, in ps: the middle of the
# window that the limits leave for a shift of every tap. Insertion bounds it
# from above by the partitions' latest register; skew bounds it from below by
# the top's latest register against the partitions' earliest, and from above
# by the partitions' latest against the top's earliest. A positive offset
# asks for later taps.
proc top_register_range {corner} {
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell_name [[[$pin instance] cell] name]
    if {$cell_name in [list $::top(slice_master) $::top(encap_master)] || [string match ICG* $cell_name]} continue
    lappend times [corner_arrival [get_full_name $pin] $corner]
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
proc crossing_offset {corner} {
  global partition_trees insertion_limit skew_limit
  set block [ord::get_db_block]
  set earliest {}
  set latest {}
  dict for {pin time} [dict get [tap_arrivals] $corner] {
    set master [[[$block findInst [file dirname $pin]] getMaster] getName]
    lassign [dict get $partition_trees $master] tree_min tree_max
    lappend earliest [expr {$time + $tree_min}]
    lappend latest [expr {$time + $tree_max}]
  }
  set earliest [tcl::mathfunc::min {*}$earliest]
  set latest [tcl::mathfunc::max {*}$latest]
  lassign [top_register_range $corner] top_min top_max top_mean
  set low [expr {$top_max - $earliest - $skew_limit}]
  set high [expr {min($insertion_limit - $latest, $top_min + $skew_limit - $latest)}]
  puts [format "top registers %.1f to %.1f ps, partitions' registers %.1f to %.1f ps, shift window %.1f to %.1f ps" \
    $top_min $top_max $earliest $latest $low $high]
  return [expr {($low + $high) / 2.0}]
}

# One pad ahead of a set of tree buffers. The buffers and nets around it are
# released from dont_touch for the change and held again after it, since
# insert_buffer refuses to touch them.
proc add_tree_pad {heads prefix} {
  global pad_cell
  set block [ord::get_db_block]
  set loads [lmap name $heads {[$block findInst $name] findITerm A}]
  set input [[lindex $loads 0] getNet]
  unset_dont_touch [get_nets [$input getName]]
  foreach name $heads {
    unset_dont_touch [get_cells $name]
  }
  set index 0
  while {[$block findInst ${prefix}_pad_$index] ne "NULL"} {
    incr index
  }
  lassign [[$block findInst [lindex $heads 0]] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $pad_cell -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -load_pins [lmap iterm $loads {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
    -buffer_name ${prefix}_pad_$index -net_name ${prefix}_pad_net_$index
  set pad ""
  foreach iterm [[[lindex $loads 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set pad [$iterm getInst]
    }
  }
  set_dont_touch [get_nets [$input getName]]
  set_dont_touch [get_nets [[[lindex $loads 0] getNet] getName]]
  set_dont_touch [get_cells [$pad getName]]
  foreach name $heads {
    set_dont_touch [get_cells $name]
  }
  return $pad
}

# One pad at the crossing, on the side that is early
proc add_crossing_pad {side} {
  set heads [dict get {tap {clock_htree_arms clock_htree_branch} register {clock_register_root}} $side]
  return [add_tree_pad $heads clock_$side]
}

# Tap pads on the routes
# Sizes can't change on the routes, where a swapped buffer leaves the
# parasitics inconsistent for the next insertion (EST-0104). The tap buffer
# whose partitions come earliest at the first corner, against their offsets,
# gets a pad ahead of it, while the taps spread over three quarters of a pad,
# at most max_pads times. Each pad is legalized and routed before the next
# measurement.
proc balance_tap_pads {corner max_pads legalize_reach} {
  global pad_delay
  set block [ord::get_db_block]
  set pads {}
  while {[llength $pads] < $max_pads} {
    set groups {}
    dict for {pin time} [dict get [tap_arrivals] $corner] {
      set driver ""
      foreach iterm [[[[$block findInst [file dirname $pin]] findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getName]
        }
      }
      dict lappend groups $driver [expr {$time - [dict get $::tap_offset $pin]}]
    }
    set means [dict map {driver times} $groups {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
    set earliest [lindex [lsort -real -stride 2 -index 1 $means] 0]
    set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
    if {$spread <= 0.75 * $pad_delay} break
    puts [format "taps %.1f ps apart at %s, a pad ahead of %s" $spread $corner $earliest]
    global_route -start_incremental
    set pad [add_tree_pad [list $earliest] clock_tap_balance]
    legalize $legalize_reach
    $pad setPlacementStatus FIRM
    global_route -end_incremental
    estimate_parasitics -global_routing
    lappend pads $pad
  }
  return $pads
}

# Tap balance
# Each H-tree buffer below the root in turn takes the size that gives the
# least spread of the tap arrivals over every corner loaded. 20 ps less
# insertion at the first corner weighs as much as 1 ps of spread. Returns the
# buffers whose size changed.
set tap_sizes {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
proc tap_score {} {
  lassign [tap_figures] spread mean
  return [expr {$spread + $mean / 20.0}]
}
proc balance_tap_sizes {buffers} {
  global tap_sizes
  set changed {}
  foreach buffer $buffers {
    if {[$buffer getName] in {clock_htree_root clock_register_root}} continue
    set before [[$buffer getMaster] getName]
    set best $before
    set best_score [tap_score]
    foreach size $tap_sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      set score [tap_score]
      if {$score < $best_score} {
        set best $size
        set best_score $score
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $before} {
      lappend changed $buffer
      puts "[$buffer getName]: $before to $best"
    }
  }
  return $changed
}
