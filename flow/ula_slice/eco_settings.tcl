# Reorder slice settings for the ECO stage, read by that stage only

# No repair here: the misses go to the threshold stage, which swaps cells in
# place. On ula_slice_final_17's routed block, setup at SS read -41.0 ps on
# extracted wires (45 endpoints under 3 ps, the worst from s3r_valid to the
# write-back bearer), with hold at FF +1.8 ps. A repair adds and moves
# cells, and the route of the changed block did not end: routing only the
# changed nets among the kept wires held over 20,000 violations
# (ula_slice_final_15_eco, ula_slice_eco_trial_17), and the full reroute on
# the route stage's guides was still at three faults after more than four
# hours (ula_slice_final_16_eco_2).
set eco_repair 0

# Settings for a repair, should eco_repair be set again
set eco_keep_wires 0
set eco_restore_guides 1
