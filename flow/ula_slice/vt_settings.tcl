# Reorder slice settings for the threshold stage, read by that stage only

# Setup: an endpoint under 3 ps at SS gets one cell of its path one flavour
# faster, as at the top. Extraction after the ECO's route can read a few ps
# worse than the ECO's estimate (+2.4 ps against -1.3 ps at SS at the enable
# of a clock gate in the tag cache, ula_slice_final_11).
set vt_setup_margin 3.0

# Twelve rounds: each round swaps one cell an endpoint, and after the slew
# ECO's reroute the enable of u_wb_gate took one swap a round for five rounds
# and stood at -0.6 ps after the sixth (ula_slice_final_26).
set vt_rounds 12
