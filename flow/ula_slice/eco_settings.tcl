# Reorder slice settings for the ECO stage, read by that stage only

# The ECO repairs on extracted wires and routes the whole block again on
# its guides. The threshold stage alone (eco_repair 0) leaves setup at SS
# at -20.1 ps after 74 swaps, with state memory write-data paths that have
# no cell left to swap and three pins over the slew limit
# (ula_slice_final_18). Routing only the changed nets among the kept wires
# holds over 20,000 violations on the layout of ula_slice_final_15
# (ula_slice_final_15_eco, ula_slice_eco_trial_17).
set eco_repair 1
set eco_keep_wires 0

# The unchanged nets keep the route stage's guides (eco_steps.tcl). On the
# guides that the incremental global route rewrites, the full reroute stands
# at 1,745 faults after ten iterations (ula_slice_final_15).
set eco_restore_guides 1
