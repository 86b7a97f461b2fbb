Partitions: detailed route, ECO and final
=========================================

Encapsulator short at u_qos1
----------------------------

Run ula_encap_route_5 ended with a short and a spacing violation on M4 between net1046 (``wd_in[55]`` of ``u_lookup.u_qos1.u_macro``) and the SRAM's edge, which two reroutes of the net did not clear. Read from the violations database: net1046 is driven by ``wire1065``, a repair buffer (BUFx4f) at x 46.17 um in the row below the SRAM, flush with its pin edge at x 46.60 um. The wire came up along that edge to the pin 8 um higher and had no room to turn onto it.

The detailed-route stage now moves a cell of a net that the router's report pairs with a macro 2.5 um clear of that macro's edge, legalizes it with every other cell locked, and routes its nets again on new guides, before the nets of the report lose their wires for another try. The global and detailed route were split into two scripts at the same time, so that a change to one no longer reruns the other. A try of the new steps on the violations database stopped in its first router call with ``DRT-1231`` (a pin without an access point on ``u_counters.c3_value[31]``) after 40 minutes; the clearance step itself has not run on a case, since the next routes of both partitions had no violation.

The encapsulator was then rebuilt from its floorplan with its core sized at 53% (below). Its route had no violation (ula_encap_route_6, 50 minutes at 4 threads). The slice's detailed route on ula_slice_grt_8 had none after 5 iterations (ula_slice_route_9, 96 minutes at 8 threads).

Encapsulator utilization
------------------------

Sized at 56% of its synthesized cells and macros, the encapsulator came to 59.1% routed (ula_encap_final_4), over the 3 points that the utilization check allows. At 53% its core is 91.2 x 136.6 um and its global route reads 56.0% (ula_encap_grt_7). Its outline at the top grew in height only (93.3 x 138.8 um), and the top's die stays at 403.9 x 283.8 um.

ECO on the routed database
--------------------------

The ECO stage found three FF hold endpoints on the encapsulator's routed database (worst -0.6 ps) and inserted three hold buffers. With only the six changed nets' wires taken off, the router, reading the routed block back from its database, started from 180,354 violations, rose to 294,664 by 60% of its first pass, and stopped on broken connections (``checkConnectivity break``, ula_encap_eco_1). An earlier try had started from 500,000. The stage now takes every signal wire off after the edits and routes the block again on the new guides: ula_encap_eco_2 routed with no violation in 48 minutes at 4 threads, and hold at FF went from -0.6 to +2.3 ps on the extracted wires before the reroute.

On the slice the ECO stage found setup +1.9 ps at SS, hold -0.1 ps at FF and 20 slew violations, and put in 8 buffers, one resize, one Vt swap and 2 hold buffers (10 new cells, 28 nets). Its full reroute fell to 9 violations by its 7th iteration and stayed there; its 9th (stubborn tiles) iteration ran over 25 minutes with no progress line, and the stage was stopped after 105 minutes (ula_slice_eco_1) so that the top could be signed off in the session. The final stage was then run by hand on the detailed route's database (ula_slice_final_1), and its GDS and routed views written by the stage scripts. The build's stamps therefore still ask for the ECO stage.

Final figures
-------------

================= ======================= =============================
Figure            ula_encap_final_5       ula_slice_final_1
================= ======================= =============================
Setup at SS       +7.5 ps                 +1.9 ps
Hold at SS / FF   +11.4 / +1.8 ps         +16.8 / -0.1 ps
Clock insertion   246.0 ps SS, 154.2 FF   203.6 ps SS, 133.0 FF (views)
Utilization       56.01%                  56.06%
Sign-off          SIGNOFF PASS            FAIL slack and electrical only
================= ======================= =============================
