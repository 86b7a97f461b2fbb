# Clock balance after the tree and again on the routes: the register tree's
# branches among themselves, and the taps against the top's registers
#
# Each partition's own tree takes about 250 ps at SS from its clock pin to
# its registers, so the top's registers are set that much after the taps'
# mean. Pads go in at the crossing, ahead of the register tree's root
# buffer or ahead of the two centre buffers.

set partition_insertion 250.0
set pad_delay 16.0
set pad_cell BUFx2_ASAP7_75t_SL
set leaf_buffers 0

# Clock arrival at a pin, late, in ps by corner. Arrivals alone are
# updated, since a slack query computes every required time.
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

# Tap spread, worst over the corners, and the mean at the first corner
proc tap_figures {} {
  set worst 0.0
  set mean ""
  dict for {corner taps} [tap_arrivals] {
    set times [dict values $taps]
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
      detailed_placement -max_displacement {30 60}
      global_route -end_incremental
      estimate_parasitics -global_routing
    }
  }
  return $pads
}

# The top's registers' mean less the taps' and the partitions' insertion
proc crossing_offset {corner} {
  global partition_insertion
  lassign [tap_figures] spread tap_mean
  set insertion [mean_clock_arrival clk $corner]
  puts [format "top registers at %.1f ps, taps at %.1f ps" $insertion $tap_mean]
  return [expr {$insertion - $tap_mean - $partition_insertion}]
}

# One pad at the crossing, on the side that is early. The buffers and nets
# around it are released from dont_touch for the change and held again
# after it, since insert_buffer refuses to touch them.
proc add_crossing_pad {side} {
  global pad_cell
  set block [ord::get_db_block]
  set heads [dict get {tap {clock_htree_arms clock_htree_branch} register {clock_register_root}} $side]
  set loads [lmap name $heads {[$block findInst $name] findITerm A}]
  set input [[lindex $loads 0] getNet]
  unset_dont_touch [get_nets [$input getName]]
  foreach name $heads {
    unset_dont_touch [get_cells $name]
  }
  set index 0
  while {[$block findInst clock_${side}_pad_$index] ne "NULL"} {
    incr index
  }
  lassign [[$block findInst [lindex $heads 0]] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $pad_cell -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -load_pins [lmap iterm $loads {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
    -buffer_name clock_${side}_pad_$index -net_name clock_${side}_pad_net_$index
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
