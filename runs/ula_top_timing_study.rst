Top timing from global route to sign-off
========================================

Study ula_top_timing_study read the databases of ula_top_final_2 (global route, detailed route, final) in sta and OpenROAD sessions in a scratch folder, with the flow's views, wire RC and scan_en held low. It answered why setup fell from +21 ps at global route to -22.4 ps after detailed route and -10.7 ps after the ECO stage, why slew misses rose from 5 to 38 pins in the ECO stage, and why flat timing reads hold 5.2 ps worse than the top through its views.

Setup
-----

The worst endpoints differ from stage to stage. Paths from u_merge.g_slice[0].u_buffer.count[0]:

============= ============== ================== =====================
Endpoint      Global route   Detailed route     Final (after the ECO)
============= ============== ================== =====================
out_desc[20]  +21.4 ps       +140.3 ps          +144.1 ps
out_desc[19]  +28.9 ps       -22.4 ps           +8.3 ps
out_desc[39]  +58.0 ps       +3.1 ps            -10.7 ps
============= ============== ================== =====================

out_desc[20] was a detour in the global route (362 um of guides, 141 um routed). out_desc[19] lost 51.3 ps, 47.2 ps of it in the data path: the 92-load net of place3132 (+28 ps, longer series resistance to its far load), and coupling on M4 to M7 wires in the merge strip (+10.6, +17.8 and on the [39] path +20.9 ps). Layer assignment and length hardly changed. A per-layer wire RC from the extraction moved the estimate the wrong way and was not taken. Over the 143 endpoints under 150 ps, the shift from global route to extraction was -34.8 ps at the 5th percentile and -67.6 ps at worst (an endpoint with 76.5 ps of slack). The ECO stage's full reroute moved setup by -4.4 ps at the median and -27.8 ps at worst. Its repairs had run with wire load models on the nets they changed (EST-0027).

Repair at global route to a 55 ps margin, applied to that database, resized 43 cells and added no buffer, and the measured shifts predict +28.5 ps after routing.

Slew
----

Five long broadcast nets (register writes to the four slices, 209 to 264 um on M6 and M4, driven by BUFx2 to INVx4) already failed on the ECO stage's extraction, and its repair_design, without a margin, left them. The 63-load net of place2338 passed there, and the full reroute raised its loads' slews by up to 16.5%. A slew margin of 15% in the ECO stage caught all of them (23 buffers, 7 resizes), and 20% gave 39 buffers and 19 resizes.

Hold at the partitions' edges
-----------------------------

write_timing_model leaves the derates out: the encapsulator's view written with and without the 5% derates is the same file. Its hold check at in_desc[36] is 152.90 ps of clock latency + 1.20 ps of hold - 34.20 ps of data path = 119.90 ps at FF; with the derates it is 129.26 ps. Over the encapsulator's 147 inputs the view leaves out 9.2 to 15.5 ps. The views' clock-to-output arcs keep only the late delay (the encapsulator's out_valid 255.7 ps against a 246.5 ps earliest arrival), which flat timing reads 4.8 ps worse than the top at u_slice1's outputs.

A set_clock_uncertainty -hold on a partition's clock pin is honoured by OpenSTA on the checks clocked through that pin, in place of the clock's own. 24 ps on u_encap/clk gave 25 hold buffers in the global route's repair (2.6 um2) and 36 in the ECO stage alone.

Outcome
-------

The top's stages now repair setup to 55 ps at global route, repair slew with a 20% margin and setup to 30 ps in the ECO stage on estimated wires for the changed nets, and give the partitions' clock pins 24 ps of hold uncertainty and their clock-to-output arcs an early derate of 0.90 in every repair session (``flow/ula_top/boundary_margins.tcl``). The partitions' ECO stage keeps its margins.
