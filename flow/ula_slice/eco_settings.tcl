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
