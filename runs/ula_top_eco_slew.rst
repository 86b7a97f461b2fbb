Top ECO: setup after the full reroute and slew in the edge strips
================================================================

ula_top_final_11 routed every signal net again in its ECO stage and passed sign-off's routing check, but its final report missed setup at SS by 7.1 ps (+40.3 ps predicted after the edits) and had one pin over the 320 ps slew limit. Both came from one net that the ECO added: net7058, from a new repeater (wire7066) in the channel west of u_slice3 to wire6827 in the channel east of it, which the router took 137.7 um along M2 and 37.5 um along M3 (5.4 kohm and 34 fF extracted). Its load pin read 341.7 ps of slew, and wire6827 took 186.6 ps on the failing path.

Setup by threshold swap
-----------------------

The threshold-swap stage gained a setup step, which only the top turns on (``vt_setup_margin`` of 3 ps): each endpoint under the margin at SS gets the cell with the longest arc delay on its path one flavour faster, among cells whose output keeps 10 ps of hold at every corner. A swap changes no wire. Its find step on ula_top_final_11's ECO database (ula_top_vt_probe_1, in a scratch folder) made one swap, ``_11898_`` (AO32x1, 129.3 ps) from RVT to LVT, and took setup at SS from -7.1 to +25.6 ps with hold unchanged.

Slew in the strips
------------------

The top's ECO estimates now take M2's resistance on every signal layer (commit 4340921). ula_top_final_12, built from ula_top_final_11's routed database with both changes, meets setup (+26.6 ps at SS) but the ECO's new nets again crossed u_slice3 on M2, this time two of them: net7056 and net7057, from wire7064 and wire7065 at (153.9, 282.2) to wire6837 and wire6833 at (292.6, 254.1), each with 137 um of M2 at y = 282.8 um. That is the strip between u_slice3's north edge (282.168 um) and the die's edge (283.77 um), which holds rows but no cell, and where the global router finds free M2 tracks between the channels. The estimate after the edits read no slew miss at the 20% margin, and the final report read 334.1 and 327.7 ps after the threshold stage had taken both drivers to LVT.

A global-route test on the clock-tree database (three sessions, three threads each) compared the stage's settings alone, a global routing region adjustment of 100% on M2 to M5 over the four strips, and obstructions on M2 and M4 over u_slice3's strip:

================================ ============ ============ ============
Figure                           settings     region adj.  obstruction
================================ ============ ============ ============
M2 resource                      771,661      771,661      764,761
M2 demand                        83,367       83,367       89,739
Wire length, um                  328,587      328,587      344,786
Overflow                         0            0            0
================================ ============ ============ ============

The region adjustment changed nothing. An obstruction works, but over the whole flow it moves many nets that meet their limits today (16,000 um more wire for one strip). So the strips are closed by obstructions on M2 to M5 only while the recovery and ECO sessions route globally (``flow/ula_top/strips.tcl``), and the obstructions go before the detailed route, which keeps the other nets' wires in the strips as they were routed.

ula_top_final_13
----------------

ula_top_final_13 (commit 542655b) was built by ``make top-gds`` in a second work tree from ula_top_final_12's routed database, so only the recovery, ECO, threshold and final stages ran, at 8 threads. The recovery took out the same 429 hold buffers; the ECO made the same 61 new cells and 3 resizes and routed the block again with no violation, in an ECO session of 36.6 minutes. The three nets from the channel west of u_slice3 now cross it on M6 (net7057 137.5 um, net7058 137.6 um) or on M4 and M6 (net7056), and no pin is within 5% of the slew limit after the route.

============================== ================= ================= =================
Final stage                    ula_top_final_11  ula_top_final_12  ula_top_final_13
============================== ================= ================= =================
Setup SS                       -7.1 ps           +26.6 ps          +34.0 ps
Hold SS / TT / FF              14.0 / 9.4 / 2.4  12.9 / 8.8 / 2.0  12.5 / 8.5 / 2.1
Pins over the slew limit       1 (341.7 ps)      2 (334.1, 327.7)  0
Threshold swaps                2                 3                 1 (hold)
Tap spread SS / TT / FF        5.4 / 2.2 / 5.1   5.9 / 1.8 / 4.7   5.8 / 1.8 / 4.7
Skew, both levels SS           (not read)        83.3 ps           83.2 ps
============================== ================= ================= =================

The global-route test's sessions ran on the clock-tree database at three threads each and were not kept. ula_top_signoff_21, the full run on ula_top_final_12, was stopped after 54 minutes once ula_top_final_13 was built; by then routing, slack, lvs, grid and 19 more had passed, electrical was open on the two listed pins and ir on its row.

The threshold stage's script was tidied after ula_top_signoff_22 (commit of the data-pin procedure): ``make top-gds`` ran the threshold and final stages again on ula_top_final_13's ECO database, and gave the same swaps, the same threshold and final databases and the same DEF, byte for byte. The GDS differs only in the time stamps of its library and structure headers.
