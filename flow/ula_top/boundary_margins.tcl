# Hold margins at the partitions' edges, for the repairs only
# write_timing_model leaves the derates out of the partitions' views. Their
# hold checks at the inputs then read 9 to 16 ps better at FF than flat
# timing (the late derate on the partition's own tree and the early one on
# its input paths), and their clock-to-output arcs keep only the late delay,
# 4% over the earliest arrival before the 5% early derate. A pin's
# uncertainty replaces the clock's 8 ps, so the inputs get 8 + 16, and the
# outputs an early derate of 0.90 in place of the SDC's 0.95.
set_clock_uncertainty -hold 24 [get_pins {u_slice*/clk u_encap/clk}]
set_timing_derate -early -cell_delay 0.90 [get_cells {u_slice* u_encap}]
