# Reorder slice settings for the ECO stage, read by that stage only

# The ECO repairs on extracted wires and routes the whole block again on
# its guides. Passing the routed block through to the threshold stage
# (eco_repair 0) left setup at SS at -20.1 ps after 74 swaps, with state
# memory write-data paths that had no cell left to swap and three pins over
# the slew limit (ula_slice_final_18). Routing only the changed nets among
# the kept wires held over 20,000 violations on the earlier layout
# (ula_slice_final_15_eco, ula_slice_eco_trial_17).
set eco_repair 1
set eco_keep_wires 0

# The unchanged nets keep the route stage's guides (eco_steps.tcl): on the
# guides that the incremental global route rewrote, the full reroute of
# ula_slice_final_15 stood at 1,745 faults after ten iterations.
set eco_restore_guides 1
