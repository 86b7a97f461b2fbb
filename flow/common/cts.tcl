# Clock tree, timing repair after the tree and legalization

source flow/common/open.tcl
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
source flow/common/cell_use.tcl
set_routing_layers -signal M2-M5 -clock M4-M5

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and M5, so it is estimated on M5 (19 ohm/um), which keeps the tree builder
# from adding levels that the routed tree does not need.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree builder
# The builder puts macro clock pins on a tree of their own, which clocks the
# SRAMs well ahead of the flops and costs hold buffers at every SRAM input.
# The pins leave their net here and join the register tree after it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins held back: [llength $sram_clock_pins]"

# Tree
# The builder balances the free register tree against the gated branches
# with delay buffers, which are trimmed below. The tree is built of SLVT
# buffers, because in LVT the slice's tree reaches 272 ps at SS, over the
# 250 ps insertion target.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_buffer_cells [get_lib_cells [lmap cell $clock_buffers {string cat */ $cell}]]
unset_dont_use $clock_buffer_cells
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_SL -buf_list $clock_buffers

# Leaf nets under a net
# A leaf net drives flop clock pins. The walk goes through the tree's buffers
# and stops at clock gates, so an SRAM stays on the branch it came from.
proc leaf_nets {net} {
  set leaves {}
  set below {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set master [[$iterm getInst] getMaster]
    if {[string match SDF* [$master getName]]} {
      set leaves [list $net]
    } elseif {[string match BUF* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend below [$output getNet]
        }
      }
    }
  }
  foreach child $below {
    lappend leaves {*}[leaf_nets $child]
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# SRAM clock pins on the register tree
# An SRAM clock pin loads as much as 40 flops, so each SRAM gets a leaf buffer
# of its own beside its pins, driven from the parent of the nearest leaf net.
# It is then clocked as the flops of its neighbourhood are.
set sram_leaves {}
set leaves_by_net {}
foreach entry $sram_clock_pins {
  lassign $entry iterm net_name
  set inst [$iterm getInst]
  if {[dict exists $sram_leaves [$inst getName]]} {
    $iterm connect [dict get $sram_leaves [$inst getName]]
    continue
  }
  if {![dict exists $leaves_by_net $net_name]} {
    dict set leaves_by_net $net_name [lsort -unique [leaf_nets [$block findNet $net_name]]]
  }
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach leaf [dict get $leaves_by_net $net_name] {
    lassign [net_driver_location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf of $net_name for [$inst getName]/[[$iterm getMTerm] getName]"
  }
  set leaf_driver ""
  foreach driver [$nearest getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf_driver [$driver getInst]
    }
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set index [dict size $sram_leaves]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clock_sram_$index]
  set net [odb::dbNet_create $block clock_sram_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  $iterm connect $net
  dict set sram_leaves [$inst getName] $net
  puts [format "SRAM clock %s from %s, beside %s %.1f um away" [$inst getName] [$parent getName] \
    [$leaf_driver getName] [expr {double($nearest_distance) / $dbu}]]
}
detailed_placement

# Register tree against the gated branches
# The tree builder balances the free register tree against the clock gates'
# branches with a chain of delay buffers below the root, and it overshoots
# by some 30 ps at SS on the encapsulator. Buffers come off that chain while
# the free flops are later than the gated ones by more than half a buffer.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc free_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend flops [$inst getName]
    } elseif {[string match BUF* $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend flops {*}[free_flops [$output getNet]]
      }
    }
  }
  return $flops
}

proc group_arrivals {free} {
  set sums {free 0.0 gated 0.0}
  set counts {free 0 gated 0}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [$pin instance]
    if {![string match SDF* [[$inst cell] name]]} continue
    set group [expr {[dict exists $free [get_name $inst]] ? "free" : "gated"}]
    dict set sums $group [expr {[dict get $sums $group] + [get_property $pin arrival_max_rise]}]
    dict incr counts $group
  }
  return [list [expr {[dict get $sums free] / max(1, [dict get $counts free])}] \
    [expr {[dict get $sums gated] / max(1, [dict get $counts gated])}]]
}

set free {}
foreach name [free_flops [[$block findBTerm clk] getNet]] {
  dict set free $name 1
}
set removed 0
set step 25.0
lassign [group_arrivals $free] free_arrival gated_arrival
puts [format "free flops %d at %.1f ps, gated flops at %.1f ps" [dict size $free] $free_arrival $gated_arrival]
while {$free_arrival - $gated_arrival > $step / 2} {
  set chain ""
  set root [[$block findBTerm clk] getNet]
  foreach iterm [$root getITerms] {
    if {[string match delaybuf* [[$iterm getInst] getName]]} {
      set chain [$iterm getInst]
    }
  }
  if {$chain eq ""} break
  set input [[$chain findITerm A] getNet]
  set output [[$chain findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  odb::dbInst_destroy $chain
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  incr removed
  estimate_parasitics -placement
  lassign [group_arrivals $free] free_now gated_now
  set step [expr {$free_arrival - $free_now}]
  set free_arrival $free_now
  set gated_arrival $gated_now
  puts [format "delay buffer %d off: free flops at %.1f ps, gated at %.1f ps" $removed $free_arrival $gated_arrival]
}

# Insertion delay
# Both partitions come out at one insertion delay at the slow corner, so that
# the top's taps see alike trees and boundary hold rests on the H-tree alone.
# The shorter tree is padded with buffers between the clock port and its root.
# The padding is done before the SDC is read again, because OpenSTA can't
# replace an input delay that already has a reference pin.
set slow_corner [lindex $corners 0]
set insertion_target 250
set pad_cell BUFx4_ASAP7_75t_SL
set clock_port [$block findBTerm clk]
set insertion [mean_clock_arrival clk $slow_corner]
puts [format "insertion before padding: %.1f ps" $insertion]
set pads 0
set pad_delay 20.0
while {$insertion_target - $insertion > $pad_delay / 2 && $pads < 20} {
  set pin_box [$clock_port getBBox]
  insert_buffer -buffer_cell $pad_cell -net [[$clock_port getNet] getName] \
    -location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}]] \
    -buffer_name clock_pad_$pads -net_name clock_pad_net_$pads
  incr pads
  estimate_parasitics -placement
  set padded [mean_clock_arrival clk $slow_corner]
  set pad_delay [expr {$padded - $insertion}]
  set insertion $padded
}
puts [format "insertion after %d pad buffers: %.1f ps" $pads $insertion]
set_dont_use $clock_buffer_cells
detailed_placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
estimate_parasitics -placement

# Tree figures before repair
set tree_report [file dirname $::env(STAGE_OUTPUT)]/reports/4_cts_tree.txt
file mkdir [file dirname $tree_report]
set out [open $tree_report w]
foreach corner $corners {
  puts $out [format "mean insertion %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
puts $out [format "pad buffers: %d" $pads]
puts $out [format "delay buffers taken off: %d, free flops at %.1f ps, gated flops at %.1f ps (late, %s)" \
  $removed $free_arrival $gated_arrival $slow_corner]
close $out
report_clock_skew -setup -digits 1 >> $tree_report
report_clock_skew -hold -digits 1 >> $tree_report

# Setup and hold after the tree
# SLVT is opened to setup repair alone, as in placement. The fakeram inputs
# need 50 ps of hold at every corner, so the kit's hold buffers (HB, barred
# with the other small cells) are opened to hold repair alone: they give more
# delay on less area than a BUFx2. The hold margin covers the few ps that flat
# timing of the top reads worse, and hold buffers leave setup its margin.
# Slew and capacitance keep 10% for the routed wires.
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 20 -repair_tns 100
set_dont_use $slvt_cells
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -setup_margin 20
set_dont_use $hold_cells

# Legalization
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Figures
set out [open $tree_report a]
foreach corner $corners {
  puts $out [format "after repair, mean insertion %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $out
report_clock_skew -setup -digits 1 >> $tree_report
report_clock_skew -hold -digits 1 >> $tree_report
report_worst_slack -max -digits 1 >> $tree_report
report_worst_slack -min -digits 1 >> $tree_report
report_tns -digits 1 >> $tree_report
source flow/common/report.tcl
write_db $::env(STAGE_OUTPUT)
