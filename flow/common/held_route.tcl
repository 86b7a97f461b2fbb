# Detailed route of an ECO's changed nets around held wiring
#
# A session of its own, started by route_changed_nets (held_wires.tcl). It
# reads the block from DEF, where every unchanged net is special with its
# wiring as special wires, so the router routes only the changed nets on
# their guides and takes everything else as fixed metal. Run on the
# database itself, the same route stops the program after its last
# iteration (free(): invalid pointer, on ula_top's ECO database). It
# writes the routed DEF, the router's report and its violation count.
foreach lef $::env(HELD_LEFS) {
  read_lef $lef
}
read_def $::env(HELD_DEF)
read_guides $::env(HELD_GUIDES)
set_routing_layers {*}$::env(HELD_ROUTING_LAYERS)
detailed_route {*}$::env(HELD_ROUTE_ARGS) -output_drc $::env(HELD_DRC)
write_def $::env(HELD_OUTPUT)
set out [open $::env(HELD_OUTPUT).violations w]
puts $out [drt::detailed_route_num_drvs]
close $out
