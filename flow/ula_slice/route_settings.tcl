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
