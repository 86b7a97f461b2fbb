# Top ECO on the routed database: slew, setup and hold misses on extracted
# wires, after the hold-buffer recovery (hold_recovery.tcl), whose database
# it reads. Every signal net is routed again on its guides. Routing only the
# changed nets, with the others held as special metal (held_wires.tcl),
# leaves corner and line-end violations between routed and held nets, since
# the router keeps no corner spacing against special metal (274 in the
# router's own check of ula_top_final_10, runs/ula_top_htree_width.rst).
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

# Slew and setup margins for the full reroute against the estimates (up to
# 28 ps of setup and 16% of slew on the first full pass)
set eco_slew_margin 20
set eco_setup_margin 30

# The nets that the repairs change are timed on the incremental global
# route, with M2's resistance on every signal layer, the worst that the
# router may give a changed net; the unchanged nets keep their extraction.
# A changed net can come out of the detailed route mostly on M2 (net7058 of
# ula_top_final_11, from wire7066 to wire6827, with 137.7 um of M2 and
# 341.7 ps of slew at wire6827/A where the estimate read no slew miss at the
# 20% margin, and setup at SS through it at -16.7 ps against +40.3 ps).
foreach layer {M3 M4 M5 M6 M7} {
  set_layer_rc -layer $layer -resistance 4.62311E-02 \
    -capacitance [dict get {M3 1.53955E-01 M4 1.89434E-01 M5 1.71593E-01 M6 1.76146E-01 M7 1.47030E-01} $layer]
}

# Setup is left to the threshold stage. The setup repair, timing the nets it
# changes with M2's resistance, takes its own estimate on the register
# port's long nets from -8.0 ps to -95.2 ps and congests the incremental
# global route (GRT-0116), while the one setup miss on extracted wires
# (-13.5 ps, a leg input through a hold buffer at 407 ps of slew) is mended
# by the slew repair (ula_top_final_20). The shared ECO steps call
# repair_timing for setup, slew and hold, so this session passes only the
# hold call through.
rename repair_timing eco_repair_timing
proc repair_timing {args} {
  if {"-setup" in $args} {
    puts "ECO: setup repair left to the threshold stage"
    return
  }
  with_route_retry [list eco_repair_timing {*}$args]
}
rename repair_design eco_repair_design
proc repair_design {args} {
  with_route_retry [list eco_repair_design {*}$args]
}
source flow/common/eco_steps.tcl
