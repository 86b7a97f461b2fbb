# Top ECO on the routed database: slew, setup and hold misses on extracted wires
source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/corners.tcl
read_db $::env(STAGE_INPUT)
set reports $::env(TOP_RESULTS)/reports
file mkdir $reports
set_routing_layers -signal M2-$::top(signal_top_layer) -clock M6-$::top(signal_top_layer)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/common/cell_use.tcl
set block [ord::get_db_block]

# scan_en is held low, as for the repair at global route. The clock tree's
# buffers and pads keep the dont_touch that the tree stage gave them.
set_case_analysis 0 [get_ports scan_en]
source $::env(TOP_FLOW)/boundary_margins.tcl

# Hold margin for the reroute
# eco_steps.tcl repairs hold to 2 ps, which covers sign-off's extraction but
# not the full reroute after the repairs, which routes the tree's wires
# again: on ula_top_final_4 it took the leg inputs' hold at FF from over
# +2.7 ps to -8.6 ps. The clock's hold uncertainty is raised by 12 ps for
# this stage's repairs; the partitions' clock pins keep their own.
set_clock_uncertainty -hold [expr {8 + 12}] [get_clocks clk]
set eco_platform $::env(PLATFORM_DIR)
set eco_route_args {-droute_end_iter 25}

# Without estimates the repairs would time the nets they change on wire
# load models (EST-0027). The SPEF read next still times every other net.
estimate_parasitics -global_routing

# Every net is rerouted after the repairs. On the first full pass that
# moved setup by up to 28 ps and slew by up to 16%.
set eco_slew_margin 20
set eco_setup_margin 30
source flow/common/eco_steps.tcl
