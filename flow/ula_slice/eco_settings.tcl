# Reorder slice settings for the ECO stage's reroute, read by that stage only

# The ECO routes the whole block again on its guides, with the router's own
# limit of 64 iterations. Routing only the changed nets among the kept wires
# (eco_keep_wires) routed ula_slice_final_11 clean in 89 minutes, but on the
# layout with the channel-mouth keep-outs the same route met two scan-enable
# pins without an access point and then held 25,000 violations after its
# fifth iteration (ula_slice_final_15), where the route stage had come from
# scratch to none in 34 iterations.
set eco_keep_wires 0

# The unchanged nets keep the route stage's guides (eco_steps.tcl): on the
# guides that the incremental global route rewrote, the full reroute of
# ula_slice_final_15 stood at 1,745 faults after ten iterations.
set eco_restore_guides 1
