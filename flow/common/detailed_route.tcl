# Detailed route on M2 to M5 from the global route's guides

source flow/common/open.tcl
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports
set_routing_layers -signal M2-M5 -clock M4-M5

# The guides of the global route are in the database.
if {![grt::have_routes]} {
  error "$::env(STAGE_INPUT) has no global routes"
}
set route_args [list -verbose 1 -output_drc $reports/5_route_drc.rpt -drc_report_iter_step 10]

# Keep-outs beside the macros' edges, where the level asks for them, made
# before the session's first run of the router (route_rounds.tcl)
source flow/common/route_rounds.tcl
set block [ord::get_db_block]
set keepouts [macro_edge_keepouts $block]

# Iteration cap, where the level's route settings give one
if {[info exists ::route_end_iter]} {
  lappend route_args -droute_end_iter $::route_end_iter
}
detailed_route {*}$route_args

# Violations that the router leaves, cleared in at most three rounds
# (route_rounds.tcl). The router's own result is kept first, so that the
# rounds can be studied without routing again.
if {[drt::detailed_route_num_drvs]} {
  write_db [file rootname $::env(STAGE_OUTPUT)]_router.odb
}
lassign [reroute_rounds $block $reports/5_route_drc.rpt $route_args 3] reroute_rounds moved_cells
check_placement -verbose

# Antennas, as after the global route
set antenna_rounds 0
while {[check_antennas -report_file $reports/5_route_antennas.txt] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}

remove_keepouts $keepouts

# Verdict
# The faults of the layout are the router's faults less those against the
# keep-outs alone (route_rounds.tcl). A database with router violations is
# kept under another name, so that the stage fails and its target is never
# taken as done.
set router_faults [drt::detailed_route_num_drvs]
set violations [layout_faults $reports/5_route_drc.rpt]
set out [open [file rootname $::env(STAGE_OUTPUT)].txt w]
puts $out "router_faults     $router_faults"
puts $out "router_violations $violations"
puts $out "antenna_rounds    $antenna_rounds"
puts $out "reroute_rounds    $reroute_rounds"
puts $out "moved_cells       $moved_cells"
close $out
puts "figure router_violations $violations"
if {$violations} {
  write_db [file rootname $::env(STAGE_OUTPUT)]_violations.odb
  error "$violations router violations, see $reports/5_route_drc.rpt"
}
write_db $::env(STAGE_OUTPUT)
