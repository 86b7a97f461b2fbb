# Top clock tree: the register tree, the H-tree to the partitions, repair and legalization
source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/corners.tcl
read_db $::env(TOP_RESULTS)/3_place.odb
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/cell_use.tcl
set_routing_layers -signal M2-$::top(signal_top_layer) -clock M6-$::top(signal_top_layer)
set reports $::env(TOP_RESULTS)/reports
file mkdir $reports

# Tree wires are estimated on M5 as in the partitions. The H-tree routes on
# M6 and M7 at double width, which is faster.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set slow_corner [lindex $corners 0]

# Partition clock pins off the tree builder
# The register tree is built first, from the clock port to the top's own
# registers and clock gates, so that the builder balances the gated
# branches against the free registers. The partitions join the H-tree after.
set partition_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne [$clock_port getNet]} {
    error "[$inst getName]/clk is not on the clock port's net"
  }
  $iterm disconnect
  lappend partition_pins $iterm
}

# Clock gate copies, so that each gate stands beside its registers
source $::env(TOP_FLOW)/clock_groups.tcl
set gate_span_um 40.0
puts "clock gate copies: [clone_gates $gate_span_um]"

# Register tree
# The builder's own balance of the gates' branches, by delay buffers ahead
# of them, leaves the branches over 80 ps apart at some 500 ps of insertion.
# The tree is built without it, and the branches are balanced below.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_buffer_cells [get_lib_cells [lmap cell $clock_buffers {string cat */ $cell}]]
unset_dont_use $clock_buffer_cells
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none -no_insertion_delay \
  -root_buf BUFx12_ASAP7_75t_SL -buf_list $clock_buffers
set_dont_use $clock_buffer_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TOP_FLOW)/clock_balance.tcl

# Leaf groups
# The top's registers sit in the strips and channels around the partitions,
# so the builder's H-tree, which divides the box of each net's registers,
# puts leaf buffers over the partitions, and they land in the nearest free
# rows, up to 70 um from their registers. Other leaf buffers, and the
# balance's own, drive registers over 120 um. Leaf nets route on M2 and M3,
# since the clock layers hold only between buffers, and such nets give
# 134 ps at clock pins at TT (ula_top_signoff_3). So the registers of a leaf
# net slower than leaf_slew_limit at TT, and the free registers beside clock
# gates or buffers, are cut at the widest gap across their longer side until
# each group spans leaf_span_um or less. A slow leaf's buffer drives its
# first group, and a copy of it on the same input each other group. Free
# registers get a leaf buffer for each group, which the balance then takes
# as a branch. Each buffer stands at the register nearest its group's middle.
set leaf_slew_limit 35.0
set leaf_span_um 30.0
set leaf_corner tt
set leaf_cell BUFx4_ASAP7_75t_SL

# The leaf nets are judged with their wires on M3, where they route
set_wire_rc -clock -layer M3
estimate_parasitics -placement
set group_buffers 0
set grouped_nets 0
dict for {net_name slew} [register_clock_nets $leaf_corner] {
  set added [group_leaf $net_name [expr {$slew > $leaf_slew_limit}] $leaf_span_um]
  if {$added} {
    incr grouped_nets
    incr group_buffers $added
  }
}
puts [format "leaf groups: %d nets regrouped, %d buffers added" $grouped_nets $group_buffers]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Clock gates against free registers
set balance_pads [balance_branches $slow_corner 3 clock_balance]
puts "balance pads: $balance_pads"
estimate_parasitics -placement

# H-tree
source $::env(TOP_FLOW)/htree.tcl
estimate_parasitics -placement

# Tap balance
# Each buffer below the root in turn takes the size that gives the least
# spread of the tap arrivals over every corner. 20 ps less insertion at the
# slow corner weighs as much as 1 ps of spread. The wires' parasitics stay
# as estimated, so that each trial updates the timing only around the buffer.
lassign [tap_figures] spread mean
puts [format "taps as built: spread %.1f ps, mean %.1f ps at %s" $spread $mean $slow_corner]
balance_tap_sizes [lrange $htree_buffers 1 end]
estimate_parasitics -placement
lassign [tap_figures] spread tap_mean
puts [format "taps balanced: spread %.1f ps, mean %.1f ps at %s" $spread $tap_mean $slow_corner]

# Register tree against the partitions
# Pads go in until the offset is within half a pad or changes sign.
set crossing_pads {}
set last_side ""
while {[llength $crossing_pads] < 30} {
  set offset [crossing_offset $slow_corner]
  set side [expr {$offset > 0 ? "tap" : "register"}]
  if {abs($offset) <= $pad_delay / 2 || ($last_side ne "" && $side ne $last_side)} break
  lappend crossing_pads [add_crossing_pad $side]
  set last_side $side
}
puts [format "%d pads between the taps and the top's registers" [llength $crossing_pads]]
estimate_parasitics -placement

# Legalization, then the tree stays where it is
detailed_placement
foreach buffer [concat $htree_buffers $crossing_pads] {
  $buffer setPlacementStatus FIRM
}

# Wide wires on the H-tree's M6 and M7. The layers' width table allows 32,
# 160, 288 nm and up, and the rules forbid an even multiple of the minimum
# width: double width (64 nm) leaves M6.W.3 and M7.W.3 markers on the tree's
# short pieces at its centre (ula_top_check_15). 160 nm is five times the
# minimum; 96 nm of spacing is above the 72 nm that the layers' spacing table
# asks beside a wide wire.
create_ndr -name clock_htree -width {M6:M7 0.16} -spacing {M6:M7 0.096}
# The clock port's net keeps the default rule: at double width its M7
# joins the pin in shapes that break the router's rectangle-only rule.
foreach net $htree_nets {
  if {$net eq [$clock_port getNet]} continue
  assign_ndr -ndr clock_htree -net [$net getName]
}
# The tree's own buffers and nets are left alone by repair, which would
# otherwise buffer the pads' nets as long wires.
foreach buffer [concat $htree_buffers $crossing_pads] {
  set_dont_touch [get_cells [$buffer getName]]
}
foreach net $htree_nets {
  set_dont_touch [get_nets [$net getName]]
}
foreach pad $crossing_pads {
  foreach pin {A Y} {
    set_dont_touch [get_nets [[[$pad findITerm $pin] getNet] getName]]
  }
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(TOP_FLOW)/boundary_margins.tcl
estimate_parasitics -placement

# Tree figures before repair
set tree_report $reports/4_cts_tree.txt
set out [open $tree_report w]
dict for {corner taps} [tap_arrivals] {
  dict for {pin time} $taps {
    puts $out [format "tap %-3s %-14s %.1f ps" $corner $pin $time]
  }
}
foreach corner $corners {
  puts $out [format "top registers, mean insertion %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
puts $out [format "branch balance pads: %d" $balance_pads]
foreach pad $crossing_pads {
  puts $out [format "pad %s" [$pad getName]]
}
foreach buffer $htree_buffers {
  puts $out [format "H-tree buffer %-20s %s" [$buffer getName] [[$buffer getMaster] getName]]
}
close $out
report_clock_skew -setup -digits 1 >> $tree_report
report_clock_skew -hold -digits 1 >> $tree_report

# Setup and hold after the tree, as in the partitions
# Both are repaired with scan_en held low, as in placement, since the
# partitions' views give its pins setup arcs of nearly a func cycle. Hold on
# its paths is left to the final stage's check in shift.
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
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
  puts $out [format "after repair, top registers, mean insertion %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
set worst_slew [tcl::mathfunc::max {*}[dict values [register_clock_nets $leaf_corner]]]
puts $out [format "after repair, top registers, worst clock pin slew %s: %.1f ps" $leaf_corner $worst_slew]
close $out
report_clock_skew -setup -digits 1 >> $tree_report
report_clock_skew -hold -digits 1 >> $tree_report
report_worst_slack -max -digits 1 >> $tree_report
report_worst_slack -min -digits 1 >> $tree_report
report_tns -digits 1 >> $tree_report
source flow/common/report.tcl
write_db $::env(STAGE_OUTPUT)
