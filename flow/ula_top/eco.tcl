# Top ECO on the routed database: slew, setup and hold misses on extracted
# wires, after the hold-buffer recovery (hold_recovery.tcl), whose database
# it reads. Every signal net is routed again on its guides. Routing only the
# changed nets, with the others held as special metal (held_wires.tcl), left
# 274 corner and line-end violations between routed and held nets in the
# router's own check of ula_top_final_10, since the router keeps no corner
# spacing against special metal (runs/ula_top_htree_width.rst).
source $::env(TOP_FLOW)/settings.tcl
# The full reroute's keep-outs (route_rounds.tcl) look for the level's route
# settings by this name; the top has none, so it gets no keep-out.
set ::level ula_top
source $::env(TOP_FLOW)/corners.tcl
source $::env(TOP_FLOW)/eco_timing.tcl
set eco_route_changed_only 0
set eco_lefs $::env(TOP_LEFS)
set eco_route_args {-droute_end_iter 25}
set eco_after_global_route open_strips

# Slew and setup margins for the changed nets' routes against their
# estimates, as when every net was rerouted (up to 28 ps of setup and 16% of
# slew on the first full pass).
set eco_slew_margin 20
set eco_setup_margin 30

# The nets that the repairs change are timed on the incremental global
# route. In ula_top_final_11 one of them, net7058 (new, from wire7066 to
# wire6827), came out of the detailed route with 137.7 um of M2 and 37.5 um
# of M3 and 341.7 ps of slew at wire6827/A, where the estimate after the
# edits read no slew miss at the 20% margin; setup at SS on the path
# through it fell from +40.3 ps to -16.7 ps. So the estimates take M2's
# resistance on every signal layer, the worst that the router may give a
# changed net; the unchanged nets keep their extraction.
foreach layer {M3 M4 M5 M6 M7} {
  set_layer_rc -layer $layer -resistance 4.62311E-02 \
    -capacitance [dict get {M3 1.53955E-01 M4 1.89434E-01 M5 1.71593E-01 M6 1.76146E-01 M7 1.47030E-01} $layer]
}

# Setup is left to the threshold stage. On ula_top_final_20's routed
# database one endpoint missed setup on extracted wires (-13.5 ps, a leg
# input through a hold buffer at 407 ps of slew, which the slew repair
# mends), and the setup repair, timing the nets it changes with M2's
# resistance, took its own estimate from -8.0 ps to -95.2 ps on the
# register port's long nets and left the incremental global route
# congested (GRT-0116). The shared ECO steps call repair_timing for setup,
# slew and hold, so this session passes only the hold call through.
rename repair_timing eco_repair_timing
proc repair_timing {args} {
  if {"-setup" in $args} {
    puts "ECO: setup repair left to the threshold stage"
    return
  }
  eco_repair_timing {*}$args
}
source flow/common/eco_steps.tcl
