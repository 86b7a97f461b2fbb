# Clock arrivals at one corner: taps, the top's registers and both levels
#
# One corner is loaded, so every arrival carries the SDC's late derate alone
# and the tap spread compares like with like. A partition's own tree comes
# from the clock tree path arcs of its view, both read at the late derate
# (view_tree.tcl): the earliest and latest of its registers after its clock
# pin.
source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/corners.tcl
read_db $::env(STAGE_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
if {[info exists ::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
  set parasitics "extracted"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement, clock wires as on M5"
}
set corner [lindex $corners 0]
set role [dict get $view_roles $corner]
sta::worst_slack_cmd max

# Late and early arrival of a rising clock at a pin, in ps
proc arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set times [dict values [::clock_arrival::edges $vertex rise $side]]
  if {![llength $times]} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
}

source $::env(TOP_FLOW)/view_tree.tcl
set views [view_trees $role]

set block [ord::get_db_block]
set lines {}
lappend lines "Clock at $corner ($role views), $parasitics, late derate on every arrival"

# Taps
set taps {}
set level_times {}
foreach inst [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
  set pin [get_pins $inst/clk]
  set time [arrival $pin max]
  dict set taps $inst $time
  lassign [dict get $views [get_property [get_cells $inst] ref_name]] tree_min tree_max
  lappend level_times [expr {$time + $tree_min}] [expr {$time + $tree_max}]
  lappend lines [format "tap %-10s %7.1f ps, its registers %7.1f to %7.1f ps" $inst $time \
    [expr {$time + $tree_min}] [expr {$time + $tree_max}]]
}
set tap_times [dict values $taps]
set tap_spread [expr {[tcl::mathfunc::max {*}$tap_times] - [tcl::mathfunc::min {*}$tap_times]}]

# The top's own registers
set register_times {}
foreach pin [sta::all_registers -clock_pins] {
  set cell_name [[[$pin instance] cell] name]
  if {$cell_name in [list $::top(slice_master) $::top(encap_master)] || [string match ICG* $cell_name]} continue
  lappend register_times [arrival $pin max]
}
set register_min [tcl::mathfunc::min {*}$register_times]
set register_max [tcl::mathfunc::max {*}$register_times]
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
lappend level_times $register_min $register_max

set level_min [tcl::mathfunc::min {*}$level_times]
set level_max [tcl::mathfunc::max {*}$level_times]
lappend lines [format "top registers (%d) %.1f to %.1f ps, mean %.1f ps" [llength $register_times] \
  $register_min $register_max $register_mean]
lappend lines [format "figure tap_spread_ps %.1f" $tap_spread]
lappend lines [format "figure tap_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$tap_times] / [llength $tap_times]}]]
lappend lines [format "figure top_register_mean_ps %.1f" $register_mean]
lappend lines [format "figure insertion_both_levels_max_ps %.1f" $level_max]
lappend lines [format "figure skew_both_levels_ps %.1f" [expr {$level_max - $level_min}]]
lappend lines [format "figure mean_clock_arrival_ps %.1f" [mean_clock_arrival clk]]

set out [open $::env(STAGE_OUTPUT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
