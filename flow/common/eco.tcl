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
set eco_route_args {-droute_end_iter 24}
set eco_slew_margin 0
set eco_setup_margin 2
source flow/common/eco_steps.tcl
