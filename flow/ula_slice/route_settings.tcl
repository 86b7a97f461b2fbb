# Reorder slice settings for detailed routing, read by the route stage and
# the ECO's reroute only, so that the stages before them do not depend on it

# Router keep-outs beside the SRAMs' west and east edges
# The SRAMs obstruct M4 up to their edges, and a via from M3 or M5 on the
# track next to an edge puts its M4 pad too close to that obstruction: the
# router left one such fault, at the west edge of bank 1, through its 64
# iterations in three runs and every round of rerouting after them
# (ula_slice_final_5 to _7). A strip 70 nm wide on M3 and on M5 outside each
# west and east edge takes the nearest track on each layer away from the
# router during detailed routing; the strips are removed before the
# database is written.
set macro_edge_keepout {layers {M3 M5} width 0.07}

# Router keep-outs along the SRAMs' south and north edges
# The SRAMs obstruct M3 as well, and on the RTL with the command's marks the
# router ended an M3 wire of bank 5's read net rdata[33] 13 nm below its
# SRAM's south edge and kept that spacing fault from iteration 27 to 53
# (ula_slice_final_20); a round of rerouting the 87 nets around it in the
# same session went back to 31 faults (ula_slice_final_21). A strip 70 nm
# wide on M3 outside each south and north edge keeps M3 line ends off them.
# M5 runs over the SRAMs and gets no such strip.
set macro_face_keepout {layers {M3} width 0.07}

# Router iterations
# Iteration 53 of ula_slice_final_20, on its single fault, ran on one thread
# for over 38 minutes. The router stops at iteration 32, and the reroute
# rounds take what it leaves.
set route_end_iter 32
