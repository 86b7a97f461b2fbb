# Top routing on M2 to M7: global route with repair, or detailed route
source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/corners.tcl
read_db $::env(STAGE_INPUT)
set reports $::env(TOP_RESULTS)/reports
file mkdir $reports
set_routing_layers -signal M2-$::top(signal_top_layer) -clock M6-$::top(signal_top_layer)

if {$::env(ROUTE_STEP) eq "global"} {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  source flow/common/cell_use.tcl
  source $::env(TOP_FLOW)/boundary_margins.tcl
  set legalize_reach {30 60}

  # The legalizer's grid is set up here, since insert_buffer legalizes
  # each pad with it and crashes on a session that has none.
  detailed_placement

  # Global route
  # Without -allow_congestion the router stops on any overflow that is left,
  # and the congestion report then shows where.
  # M6 and M7 carry the buses across the partitions, and the grid's stacks
  # from M5 to M8 already take their share of those tracks.
  set_global_routing_layer_adjustment M2-M5 0.25
  set_global_routing_layer_adjustment M6-$::top(signal_top_layer) 0.15
  pin_access
  global_route -verbose -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1 > $reports/5_1_grt_before_repair.txt
  report_worst_slack -min -digits 1 >> $reports/5_1_grt_before_repair.txt
  report_tns -digits 1 >> $reports/5_1_grt_before_repair.txt

  # Clock balance on the routes
  # The routes' parasitics move the branches of the register tree and the
  # H-tree apart from the placement's estimate, so both are balanced again.
  # Each pad is legalized and routed before the next measurement.
  source $::env(TOP_FLOW)/clock_balance.tcl
  set pads [balance_branches [lindex $corners 0] 2 clock_route_balance]
  puts "branch pads on the routes: $pads"

  # Tap balance on the routes
  # The sizes chosen on the placement's estimate leave the encapsulator's tap
  # ahead of the slices' on the global routes (22.9 ps at SS on the first full
  # pass), so the early tap gets pads on the routes.
  lassign [tap_figures] spread mean
  puts [format "taps on the routes: spread %.1f ps, mean %.1f ps" $spread $mean]
  set tap_pads [balance_tap_pads [lindex $corners 0] 3 $legalize_reach]
  lassign [tap_figures] spread mean
  puts [format "taps balanced on the routes: spread %.1f ps, mean %.1f ps, %d pads" $spread $mean [llength $tap_pads]]
  set last_side ""
  for {set pads 0} {$pads < 10} {incr pads} {
    set offset [crossing_offset [lindex $corners 0]]
    set side [expr {$offset > 0 ? "tap" : "register"}]
    if {abs($offset) <= $pad_delay / 2 || ($last_side ne "" && $side ne $last_side)} break
    global_route -start_incremental
    set pad [add_crossing_pad $side]
    legalize $legalize_reach
    $pad setPlacementStatus FIRM
    global_route -end_incremental
    estimate_parasitics -global_routing
    set last_side $side
  }
  puts "crossing pads on the routes: $pads"

  # Repair with the routes' parasitics, as in the partitions
  # scan_en is held low for timing repair, as after the tree
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  legalize $legalize_reach
  global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_design.rpt
  estimate_parasitics -global_routing
  unset_dont_use $slvt_cells
  # Extraction reads the merge strip's paths up to 51 ps slower than the
  # estimate on the routes (the first full pass), from coupling on M4 to M7
  # and the tree of a 92-load net, so setup is repaired to 55 ps.
  repair_timing -setup -setup_margin 55 -repair_tns 100
  set_dont_use $slvt_cells
  set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 5 -setup_margin 55
  set_dont_use $hold_cells
  global_route -start_incremental
  legalize $legalize_reach
  global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_timing.rpt
  check_placement -verbose
  global_connect
  estimate_parasitics -global_routing

  # Antennas
  # The kit's technology LEF has no antenna rules, so this is expected to find
  # nothing, and the diode repair runs only if it does.
  if {[check_antennas -report_file $reports/5_1_grt_antennas.txt]} {
    repair_antennas -iterations 5
    check_placement -verbose
  }

  set out [open [file rootname $::env(STAGE_OUTPUT)]_slack.txt w]
  foreach corner $corners {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] 0]
      puts $out [format "%-2s %-5s %.1f ps" $corner [dict get {max setup min hold} $delay] [get_property $path slack]]
    }
  }
  close $out
  source flow/common/report.tcl
  write_db $::env(STAGE_OUTPUT)
  exit
}

# Detailed route
# The guides of the global route are in the database.
if {![grt::have_routes]} {
  error "$::env(STAGE_INPUT) has no global routes"
}
# The router stops after 25 iterations (57 minutes on the top's first full
# route). The violations that it leaves there lie between the partitions'
# M5 pins and the top's M5 straps at their edges, which the grid keeps
# clear (pdn.tcl).
set route_args [list -verbose 1 -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 10 -droute_end_iter 25]
detailed_route {*}$route_args

# Antennas, as after the global route
set antenna_rounds 0
while {[check_antennas -report_file $reports/5_route_antennas.txt] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}

# Verdict
# Violations that remain are written down and the database goes on to the
# final stage, where sign-off's drc and routing checks judge them.
set violations [drt::detailed_route_num_drvs]
set out [open [file rootname $::env(STAGE_OUTPUT)].txt w]
puts $out "router_violations $violations"
puts $out "antenna_rounds    $antenna_rounds"
close $out
puts "figure router_violations $violations"
if {$violations} {
  puts "WARNING: $violations router violations go on to the final stage, see $reports/5_route_drc.rpt"
}
write_db $::env(STAGE_OUTPUT)
