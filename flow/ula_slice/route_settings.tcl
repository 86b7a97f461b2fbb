# Reorder slice settings for detailed routing, read by the route stage and
# the ECO's reroute only, so that the stages before them do not depend on it

# Router keep-outs beside the SRAMs' west and east edges
# The SRAMs obstruct M4 up to their edges, and a via from M3 or M5 on the
# track next to an edge puts its M4 pad too close to that obstruction. The
# router keeps one such fault, at the west edge of bank 1, through its 64
# iterations and every round of rerouting after them (ula_slice_final_5 to
# _7). A strip 70 nm wide on M3 and on M5 outside each west and east edge
# takes the nearest track on each layer away from the router during
# detailed routing, and the strips are removed before the database is
# written.
set macro_edge_keepout {layers {M3 M5} width 0.07}

# Router keep-outs along the SRAMs' south and north edges
# The SRAMs obstruct M3 as well. The router can end an M3 wire 13 nm below
# an SRAM's south edge and keep that spacing fault through its iterations
# (bank 5's read net rdata[33], ula_slice_final_20), and rerouting the 87
# nets around it in the same session gives 31 faults (ula_slice_final_21).
# A strip 70 nm wide on M3 outside each south and north edge keeps M3 line
# ends off them. M5 runs over the SRAMs and gets no such strip.
set macro_face_keepout {layers {M3} width 0.07}

# Router iterations
# An iteration on a single fault runs on one thread and can take over 38
# minutes (iteration 53 of ula_slice_final_20). The router stops at
# iteration 32, and the reroute rounds take what it leaves.
set route_end_iter 32
