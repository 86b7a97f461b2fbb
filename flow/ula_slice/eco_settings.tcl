# Reorder slice settings for the ECO stage's reroute, read by that stage only

# The router's own iterations before the ECO's rounds of rerouting
# (route_rounds.tcl) take over its faults. The slice's full reroute came to
# 3 faults in its 8th iteration, two shorts and a spacing fault between
# signal wires on M3 and M4 and the supply vias where an M5 strap crosses an
# M2 rail, and held them through the 19th; each stubborn-tiles iteration
# (every third) took 15 to 33 minutes at 12 threads, so the 64 of the shared
# setting would have run about four hours more before the first round
# (ula_slice_final_9, stopped). With the limit at 11 the router runs its
# iterations 0 to 11, the 11th a stubborn-tiles one, and then hands its
# faults to the rounds (ula_slice_final_10).
set eco_route_args {-droute_end_iter 11}

# The unchanged wires stay as the route stage left them, and the router
# routes the changed nets among them (eco_steps.tcl). Started so on the
# routed database of ula_slice_final_8, the router came to 1,508 violations
# after its first iteration and 664 after its second, against 18,017 and
# 5,680 for the full reroute (ula_slice_final_10); that try was stopped there, to run in the
# flow.
set eco_keep_wires 1
