# Top ECO on the routed database: slew, setup and hold misses on extracted
# wires, after the hold-buffer recovery (hold_recovery.tcl), whose database
# it reads. Every signal net is routed again on its guides. Routing only the
# changed nets, with the others held as special metal (held_wires.tcl), left
# 274 corner and line-end violations between routed and held nets in the
# router's own check of ula_top_final_10, since the router keeps no corner
# spacing against special metal (runs/ula_top_htree_width.rst).
source $::env(TOP_FLOW)/settings.tcl
source $::env(TOP_FLOW)/corners.tcl
source $::env(TOP_FLOW)/eco_timing.tcl
set eco_route_changed_only 0
set eco_lefs $::env(TOP_LEFS)
set eco_route_args {-droute_end_iter 25}

# Slew and setup margins for the changed nets' routes against their
# estimates, as when every net was rerouted (up to 28 ps of setup and 16% of
# slew on the first full pass).
set eco_slew_margin 20
set eco_setup_margin 30
source flow/common/eco_steps.tcl
