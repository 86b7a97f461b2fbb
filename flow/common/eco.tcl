# ECO on the routed database: slew, setup and hold misses on extracted wires

source flow/common/open.tcl
set reports [file dirname $::env(STAGE_OUTPUT)]/reports
file mkdir $reports
set_routing_layers -signal M2-M5 -clock M4-M5
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
source flow/common/cell_use.tcl
set block [ord::get_db_block]
set eco_platform $platform
# The router's own limit of 64 iterations. The encapsulator's full reroute
# needs more than 24 to clear the 3 violations that one net beside an SRAM
# edge holds from the 8th to the 34th iteration (ula_encap_final_7).
set eco_route_args {-droute_end_iter 64}
# A level may set its own limit (flow/LEVEL/eco_settings.tcl).
if {[file exists flow/$level/eco_settings.tcl]} {
  source flow/$level/eco_settings.tcl
}
set eco_slew_margin 0
set eco_setup_margin 2
source flow/common/eco_steps.tcl
